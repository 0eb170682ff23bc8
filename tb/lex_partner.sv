// Far end of the link: memory module against our host role, host against our module role
module lex_partner
  import lex_tb_pkg::*;
(
  input  logic clk,
  input  logic [255:0] rx_phy,
  input  logic rx_sof,
  output logic [255:0] tx_phy,
  output logic tx_sof
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam string ME = "partner";

  typedef enum logic [1:0] {
    DOWN,
    TRAINING,
    UP
  } link_t;

  typedef struct packed {
    logic [2:0] ftype;
    logic [7:0] tag;
    logic [3:0] gen;
    logic [3:0] thread;
    logic [30:0] seed;
    logic [63:0] ready;
  } job_t;

  typedef struct packed {
    logic [63:0] cycle;
    logic [63:0] freed;
  } ack_note_t;

  // A good frame from the engine as it arrived, for the checks of a test
  typedef struct packed {
    logic [63:0] cycle;
    logic [63:0] position;
    logic first;
    logic [2:0] ftype;
    logic nak;
    logic [11:0] ack;
  } sighting_t;

  // Controls set by the test sequence
  bit host = 0;
  bit active = 0;
  bit silent = 0;
  bit exempt = 0;
  int latency = 16;
  int timeout = 96;
  int turnaround = 400;
  int down_cycles = 1024;
  bit hold_completions = 0;
  int hold_tag = -1;
  bit pause_new = 0;
  int requests_left = 0;
  int write_every = 2;
  int corrupt_bit = 300;

  // One-shot faults on the frames we send
  int arm_corrupt_new = 0;
  int arm_drop_new = 0;
  int arm_corrupt_replay = 0;
  bit arm_skip_replay = 0;
  bit arm_dup = 0;
  bit arm_wrong_data = 0;
  bit arm_wrong_gen = 0;
  bit arm_wrong_type = 0;
  int arm_stray_request = 0;
  longint stray_cycle = -1;
  bit arm_stray_completion = 0;
  bit arm_bad_wdata = 0;
  int arm_reserved_type = 0;

  // Misbehaviour on the acknowledgements we send
  bit start_ack_junk = 0;
  int arm_start_seen = 0;
  logic [11:0] start_ack [4];
  bit start_nak [4];
  longint ack_hold_at = -1;
  longint ack_switch_cycle = -1;
  longint ack_switch_to = -1;
  longint ack_switch_done = -1;
  longint arm_nak_abs = -1;
  longint arm_ack_number = -1;

  // An idle frame with a CRC error just before a new frame, and a slot shifted by one cycle
  bit arm_bad_idle = 0;
  bit bad_idle_next = 0;
  longint bad_idle_cycle = -1;
  longint bad_idle_number = -1;
  bit bad_idle_paired = 0;
  bit bad_idle_resent = 0;
  bit arm_slip = 0;

  // Engine configuration, for the checks of what it sends
  logic [31:0] engine_fault [8];
  bit engine_fault_spent [8];
  int engine_fault_period = 0;
  logic [31:0] engine_fault_ctrl = '0;
  logic [30:0] engine_seed = '0;
  logic [11:0] engine_threads = '0;
  logic [7:0] engine_start [12];
  logic [63:0] script [256];
  bit check_script = 0;

  // Link state and sender
  longint unsigned cycle = 0;
  link_t state = DOWN;
  int down_left = 0;
  bit seen = 0;
  int start_count = 0;
  longint next_abs = 0;
  longint oldest_abs = 0;
  longint replay_abs = 0;
  bit in_replay = 0;
  int replay_timer = 0;
  int replay_count = 0;
  bit skip_active = 0;
  bit skip_pause = 0;
  frame_t ring [256];
  frame_t last_completion;
  longint last_completion_cycle = 0;
  bit dup_pending = 0;
  longint dup_gap = -1;

  // Receiver
  longint expect_abs = 0;
  bit dropping = 0;
  bit nak_pending = 0;
  longint nak_abs = 0;
  bit have_beat0 = 0;
  beat_t beat0;
  bit tx_second = 0;
  frame_t tx_frame;
  frame_t held_body;

  // What the engine sends, seen from here
  longint engine_fn = 0;
  longint engine_last = -1;
  bit engine_replaying = 0;
  frame_t engine_sent [256];
  bit engine_sent_valid [256];
  ack_note_t freed_notes [$];
  longint freed_old = 0;
  longint freed_new = 0;
  bit log_engine = 0;
  sighting_t engine_log [$];

  // Memory-module side: completion queue and the engine's tags
  job_t jobs [$];
  job_t held_jobs [$];
  bit tag_open [256];
  bit tag_answered [256];
  bit tag_gen_known [256];
  logic [3:0] tag_gen [256];
  logic [30:0] seed_expected;
  bit seed_first = 1;
  bit run_fresh = 1;

  // After a restart within a run, the requests that the engine sent and we never accepted are
  // lost. Each held an open tag, as does every request we accepted and had not answered, so at
  // most 256 minus those are lost, and exactly as many seeds and script steps are skipped.
  int queued_at_restart = 0;
  int skip_budget = -1;
  int seeds_skipped = 0;
  int steps_skipped = 0;
  bit thread_may_skip [12];

  // Tag reuse probe: with every tag open, one completion at a time goes out, and the request
  // that reuses its tag is timed from the completion's beat 0 to the request's beat 0, both
  // at the engine's pins
  int probe_left = 0;
  int probe_tag = -1;
  longint probe_sent = 0;
  int flight = 0;
  longint reuse_count = 0;
  longint reuse_sum = 0;
  longint reuse_worst = -1;
  longint reuse_best = -1;

  // Host side: requests waiting for their completion
  job_t outstanding [$];
  longint host_count = 0;
  logic [30:0] host_seed = 31'h0BADC0DF;

  // Script model, one interpreter per thread
  int pc [12];
  bit loop_on [12];
  int loop_left [12];
  int word_left [12];
  logic [39:0] line_next [12];
  bit thread_ended [12];
  int script_issued [12];

  // Expected error records, in frame order
  logic [63:0] expected_records [$];

  // Statistics
  longint stat_engine_first = 0;
  longint stat_engine_first_requests = 0;
  longint stat_engine_replays = 0;
  longint stat_engine_rewinds = 0;
  longint stat_engine_skips = 0;
  longint stat_engine_faults = 0;
  longint stat_requests_accepted = 0;
  longint stat_completions_checked = 0;
  longint stat_completions_freed = 0;
  longint stat_accepted = 0;
  longint stat_naks_sent = 0;
  longint stat_timeouts = 0;
  longint rewind_cycles [$];
  longint rewind_positions [$];
  longint request_count = 0;
  longint thread_requests [12];
  longint read_requests = 0;
  longint write_requests = 0;
  longint thread_last [12];
  longint max_thread_gap = 0;

  initial begin
    tx_phy = '0;
    tx_sof = 1'b0;
    for (int i = 0; i < 8; i++) begin
      engine_fault[i] = '0;
      engine_fault_spent[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      engine_sent_valid[i] = 0;
      tag_open[i] = 0;
      tag_answered[i] = 0;
      tag_gen_known[i] = 0;
      tag_gen[i] = '0;
      script[i] = '0;
    end
    for (int t = 0; t < 12; t++) begin
      engine_start[t] = '0;
      thread_last[t] = 0;
      thread_requests[t] = 0;
      thread_may_skip[t] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      start_ack[i] = 12'd4095;
      start_nak[i] = 0;
    end
  end

  // Round robin: the most requests between two of one thread, from now on
  function automatic void fairness_start();
    for (int t = 0; t < 12; t++) begin
      thread_last[t] = request_count;
    end
    max_thread_gap = 0;
  endfunction

  // Control

  // Every start of training from down follows down_cycles of link idle on our pins
  function automatic void start();
    active = 1;
    go_down();
  endfunction

  function automatic void stop();
    active = 0;
    state = DOWN;
    down_left = 0;
  endfunction

  // Restart alone: down, then a new start handshake while the engine stays up
  function automatic void restart();
    go_down();
  endfunction

  function automatic bit link_up();
    return state == UP;
  endfunction

  function automatic void go_down();
    queued_at_restart = jobs.size() + held_jobs.size();
    state = DOWN;
    down_left = down_cycles;
    jobs.delete();
    held_jobs.delete();
    outstanding.delete();
  endfunction

  // The completions held back for hold_tag go out next, oldest first
  function automatic void release_tag();
    while (held_jobs.size() > 0) begin
      jobs.push_front(held_jobs.pop_back());
    end
    hold_tag = -1;
  endfunction

  // A new run of the engine: fault entries, seeds, tags and scripts start over
  function automatic void new_run();
    for (int i = 0; i < 8; i++) begin
      engine_fault_spent[i] = 0;
    end
    seed_first = 1;
    skip_budget = -1;
    run_fresh = 1;
    probe_tag = -1;
    for (int t = 0; t < 12; t++) begin
      thread_may_skip[t] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      tag_open[i] = 0;
      tag_gen_known[i] = 0;
    end
    script_reset();
  endfunction

  function automatic void restart_training(bit seen_first);
    if (state != DOWN) begin
      queued_at_restart = jobs.size() + held_jobs.size();
    end
    state = TRAINING;
    seen = seen_first;
    next_abs = 0;
    oldest_abs = 0;
    replay_abs = 0;
    in_replay = 0;
    replay_timer = 0;
    skip_active = 0;
    skip_pause = 0;
    dup_pending = 0;
    expect_abs = 0;
    dropping = 0;
    nak_pending = 0;
    engine_fn = 0;
    engine_last = -1;
    engine_replaying = 0;
    freed_notes.delete();
    freed_old = 0;
    freed_new = 0;
    for (int i = 0; i < 256; i++) begin
      engine_sent_valid[i] = 0;
      tag_open[i] = 0;
      tag_gen_known[i] = 0;
    end
    jobs.delete();
    held_jobs.delete();
    outstanding.delete();

    // Requests lost in the restart leave gaps in the seeds and scripts of a run that goes on
    probe_tag = -1;
    if (!run_fresh) begin
      skip_budget = 256 - queued_at_restart;
      seeds_skipped = 0;
      steps_skipped = 0;
      for (int t = 0; t < 12; t++) begin
        thread_may_skip[t] = 1;
      end
    end
  endfunction

  // Script model

  function automatic void script_reset();
    for (int t = 0; t < 12; t++) begin
      pc[t] = engine_start[t];
      loop_on[t] = 0;
      loop_left[t] = 0;
      word_left[t] = -1;
      line_next[t] = '0;
      thread_ended[t] = !engine_threads[t];
      script_issued[t] = 0;
    end
  endfunction

  // Next request of thread t: returns 0 at END
  function automatic bit script_next(int t, output logic [2:0] kind, output logic [47:0] addr);
    int guard = 0;
    kind = F_IDLE;
    addr = '0;
    if (thread_ended[t]) begin
      return 0;
    end
    while (word_left[t] < 0) begin
      logic [63:0] word = script[pc[t]];
      guard++;
      if (guard > 4096) begin
        thread_ended[t] = 1;
        return 0;
      end
      case (word[63:62])
        OP_END: begin
          thread_ended[t] = 1;
          return 0;
        end
        OP_LOOP: begin
          if (!loop_on[t]) begin
            loop_on[t] = 1;
            loop_left[t] = word[61:46];
          end
          if (loop_left[t] != 0) begin
            loop_left[t]--;
            pc[t] = word[7:0];
          end else begin
            loop_on[t] = 0;
            pc[t] = (pc[t] + 1) % 256;
          end
        end
        default: begin
          word_left[t] = word[61:46];
          line_next[t] = word[39:0];
        end
      endcase
    end
    begin
      logic [63:0] word = script[pc[t]];
      kind = word[63:62] == OP_READ ? F_READ_REQ : F_WRITE_REQ;
      addr = {2'b00, line_next[t], 6'b000000};
      line_next[t] = line_next[t] + 40'(word[45:40]);
      if (word_left[t] == 0) begin
        word_left[t] = -1;
        pc[t] = (pc[t] + 1) % 256;
      end else begin
        word_left[t]--;
      end
    end
    script_issued[t]++;
    return 1;
  endfunction

  function automatic bit scripts_finished();
    for (int t = 0; t < 12; t++) begin
      logic [2:0] kind;
      logic [47:0] addr;
      if (!engine_threads[t]) begin
        continue;
      end
      if (!thread_ended[t]) begin
        if (script_next(t, kind, addr)) begin
          fail(ME, $sformatf("thread %0d has requests left in its script (next addr %h)", t, addr));
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Fault injector of the engine, predicted from its configuration

  // action: 0 none, 1 corrupt, 2 drop
  function automatic void engine_fault_of(longint fn, output int action, output int bit_index, output int entry);
    action = 0;
    bit_index = 0;
    entry = -1;
    for (int i = 0; i < 8; i++) begin
      if (engine_fault[i][31] && !engine_fault_spent[i] && engine_fault[i][19:0] == fn[19:0]) begin
        action = engine_fault[i][30] ? 2 : 1;
        bit_index = engine_fault[i][28:20];
        entry = i;
        return;
      end
    end
    if (engine_fault_period > 0 && (fn % engine_fault_period) == engine_fault_period - 1) begin
      action = engine_fault_ctrl[16] ? 2 : 1;
      bit_index = engine_fault_ctrl[8:0];
    end
  endfunction

  function automatic void engine_fault_take(longint fn);
    int action;
    int bit_index;
    int entry;
    engine_fault_of(fn, action, bit_index, entry);
    if (entry >= 0) begin
      engine_fault_spent[entry] = 1;
    end
  endfunction

  // Sequence number to absolute frame count, near the engine's next first sending
  function automatic longint engine_abs(logic [11:0] seq);
    logic [11:0] distance = seq - engine_fn[11:0];
    if (distance < 12'd2048) begin
      return engine_fn + distance;
    end
    return engine_fn + distance - 4096;
  endfunction

  // Receive

  function automatic void check_format(frame_t frame, header_t header);
    header_t bare = header;
    if (header.reserved_low != 0 || header.reserved_top != 0 || frame[479:384] != 0) begin
      fail(ME, $sformatf("reserved bits set in a frame from the engine: %s", header_text(header)));
    end
    if (header.ftype > F_START) begin
      fail(ME, $sformatf("reserved frame type %0d from the engine", header.ftype));
    end
    if (payload_of(frame) != natural_payload(header)) begin
      fail(ME, $sformatf("payload is not PRBS-31 of its seed (or not zero): %s", header_text(header)));
    end
    bare.nak = 0;
    bare.ack = '0;
    bare.seen = 0;
    bare.ftype = F_IDLE;
    if (header.ftype == F_IDLE || header.ftype == F_START) begin
      if (bare != '0) begin
        fail(ME, $sformatf("unused fields set in an idle or start frame: %s", header_text(header)));
      end
      if (header.ftype == F_START && (header.ack != 12'd4095 || header.nak)) begin
        fail(ME, $sformatf("start frame without ack 4095 and nak 0: %s", header_text(header)));
      end
    end else if (header.ftype != F_START && header.seen) begin
      fail(ME, "seen set in a frame other than a start frame");
    end
    if (is_completion(header.ftype) && header.addr != 0) begin
      fail(ME, $sformatf("completion with a nonzero address: %s", header_text(header)));
    end
    if (is_request(header.ftype) && (header.addr[5:0] != 0 || header.addr[47:46] != 0)) begin
      fail(ME, $sformatf("request address outside a 46-bit line address: %h", header.addr));
    end
  endfunction

  // The engine's side of the link: first sendings, replays, faults, window
  function automatic void track_engine(frame_t frame, header_t header, bit corrupted);
    longint position = engine_abs(header.seq);
    frame_t body = frame;
    bit first = 0;
    body[3] = 1'b0;
    body[31:20] = '0;
    body[511:480] = '0;
    if (position >= engine_fn) begin
      int action;
      int bit_index;
      int entry;
      for (longint fn = engine_fn; fn < position; fn++) begin
        engine_fault_of(fn, action, bit_index, entry);
        if (action != 2) begin
          fail(ME, $sformatf("engine frame number %0d (seq %0d) never sent", fn, fn % 4096));
        end
        engine_fault_take(fn);
        engine_sent_valid[fn % 256] = 0;
      end

      // A dropped first sending was an idle frame, so this one is its replay
      engine_fault_of(position, action, bit_index, entry);
      first = action != 2;
      if (action == 1 && !corrupted) begin
        fail(ME, $sformatf("engine frame number %0d should have been corrupted", position));
      end
      engine_fault_take(position);
      if (!first) begin
        engine_sent_valid[position % 256] = 0;
        engine_fn = position + 1;
      end
    end

    if (first) begin
      // A replay may stop early only where the rest of it was acknowledged
      if (engine_replaying && engine_last != engine_fn - 1 && freed_new < engine_fn) begin
        fail(ME, $sformatf("new frame %0d before the replay reached %0d", position, engine_fn - 1));
      end
      if (position - freed_new > 254) begin
        fail(ME, $sformatf("engine sent frame %0d with more than 255 unacknowledged (freed %0d)", position,
                           freed_new));
      end
      engine_sent[position % 256] = body;
      engine_sent_valid[position % 256] = 1;
      engine_fn = position + 1;
      engine_replaying = 0;
      stat_engine_first++;
      if (is_request(header.ftype)) begin
        stat_engine_first_requests++;
      end
    end else begin
      if (position < 0 || engine_fn - position > 255) begin
        fail(ME, $sformatf("engine replayed seq %0d from outside its ring (next %0d)", header.seq, engine_fn));
      end else if (engine_sent_valid[position % 256] && engine_sent[position % 256] != body) begin
        fail(ME, $sformatf("replay of seq %0d differs from its first sending", header.seq));
      end
      engine_sent[position % 256] = body;
      engine_sent_valid[position % 256] = 1;
      if (!engine_replaying || position != engine_last + 1) begin
        if (position < freed_old || position > freed_new) begin
          fail(ME, $sformatf("engine %s %0d, outside the acknowledged range %0d to %0d",
                             engine_replaying && position > engine_last ? "skipped to" : "rewound to", position,
                             freed_old, freed_new));
        end

        // A replay that jumps ahead was moved on by an ACK; any other break is a rewind
        if (engine_replaying && position > engine_last) begin
          stat_engine_skips++;
        end else begin
          stat_engine_rewinds++;
          rewind_cycles.push_back(cycle);
          rewind_positions.push_back(position);
        end
      end
      engine_replaying = 1;
      stat_engine_replays++;
    end
    engine_last = position;
  endfunction

  // A bad CRC is fine only where the engine's fault injector acts
  function automatic bit explain_fault(frame_t frame);
    longint fn = engine_fn;
    int action;
    int bit_index;
    int entry;
    engine_fault_of(fn, action, bit_index, entry);
    while (action == 2 && fn < engine_fn + 64) begin
      fn++;
      engine_fault_of(fn, action, bit_index, entry);
    end
    if (action == 1) begin
      frame_t fixed = frame;
      header_t header;
      fixed[bit_index] = ~fixed[bit_index];
      header = header_of(fixed);
      if (crc_good(fixed) && is_sequenced(header.ftype) && header.seq == fn[11:0]) begin
        check_format(fixed, header);
        track_engine(fixed, header, 1);
        stat_engine_faults++;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void take_ack(header_t header);
    logic [11:0] target = header.nak ? header.ack : header.ack + 12'd1;
    logic [11:0] distance = target - oldest_abs[11:0];
    if (longint'(distance) > next_abs - oldest_abs) begin
      if (header.ftype != F_START) begin
        fail(ME, $sformatf("%s %0d outside the unacknowledged frames %0d to %0d", header.nak ? "NAK" : "ACK",
                           header.ack, oldest_abs % 4096, (next_abs - 1) % 4096));
      end
      return;
    end
    for (longint a = oldest_abs; a < oldest_abs + distance; a++) begin
      if (is_completion(ring[a % 256][2:0])) begin
        stat_completions_freed++;
      end
    end
    if (distance != 0) begin
      replay_timer = 0;
    end
    oldest_abs += distance;
    if (header.nak) begin
      rewind(oldest_abs);
    end else if (in_replay && replay_abs < oldest_abs) begin
      replay_abs = oldest_abs;
      in_replay = replay_abs != next_abs;
    end
  endfunction

  function automatic void rewind(longint target);
    replay_abs = target;
    in_replay = target != next_abs;
    replay_timer = 0;
    replay_count = 0;
    skip_pause = 0;
    if (arm_skip_replay && in_replay) begin
      arm_skip_replay = 0;
      skip_active = 1;
    end
  endfunction

  function automatic void check_request(header_t header);
    logic [2:0] kind;
    logic [47:0] addr;
    if (header.thread >= 12 || !engine_threads[header.thread]) begin
      fail(ME, $sformatf("request from thread %0d, which is not enabled", header.thread));
      return;
    end

    run_fresh = 0;

    // Seed sequence: the first of a run is SEED with bit 0 set, the others follow in the
    // order of the requests' sequence numbers
    if (seed_first) begin
      seed_expected = engine_seed | 31'd1;
      seed_first = 0;
    end
    if (header.seed != seed_expected) begin
      bit found = 0;
      if (skip_budget > 0) begin
        logic [30:0] probe = seed_expected;
        for (int k = 1; k <= skip_budget && !found; k++) begin
          probe = next_seed(probe);
          found = probe == header.seed;
          seeds_skipped = k;
        end
      end
      if (!found) begin
        fail(ME, $sformatf("seq %0d seed %h, expected %h%s", header.seq, header.seed, seed_expected,
                           skip_budget >= 0 ? $sformatf(" or one of the next %0d after a restart", skip_budget) : ""));
        seeds_skipped = 0;
      end
    end

    // Only the first request after a restart may skip seeds, since seeds follow the sequence
    if (skip_budget >= 0) begin
      skip_budget = 0;
    end
    seed_expected = next_seed(header.seed);

    // Tag: free at issue, generation one on from its last use
    if (tag_open[header.tag] && !tag_answered[header.tag]) begin
      fail(ME, $sformatf("tag %0d reused before its completion was sent", header.tag));
    end
    if (tag_gen_known[header.tag] && header.gen != tag_gen[header.tag] + 4'd1) begin
      fail(ME, $sformatf("tag %0d generation %0d after %0d", header.tag, header.gen, tag_gen[header.tag]));
    end
    if (int'(header.tag) == probe_tag) begin
      // The request's beat 0 left the engine's pins two cycles and the flight time ago
      longint reuse = longint'(cycle) - 2 - flight - (probe_sent + flight);
      reuse_count++;
      reuse_sum += reuse;
      if (reuse > reuse_worst) begin
        reuse_worst = reuse;
      end
      if (reuse_best < 0 || reuse < reuse_best) begin
        reuse_best = reuse;
      end
      probe_tag = -1;
    end
    tag_open[header.tag] = 1;
    tag_answered[header.tag] = 0;
    tag_gen_known[header.tag] = 1;
    tag_gen[header.tag] = header.gen;

    request_count++;
    thread_requests[header.thread]++;
    if (header.ftype == F_READ_REQ) begin
      read_requests++;
    end else begin
      write_requests++;
    end
    if (request_count - thread_last[header.thread] > max_thread_gap) begin
      max_thread_gap = request_count - thread_last[header.thread];
    end
    thread_last[header.thread] = request_count;

    // Script: per thread, in order. After a restart each thread's first request may skip the
    // steps of its own lost requests, and all threads together skip as many as the seeds did.
    if (check_script) begin
      bit matched = 0;
      int allowed = 0;
      int skipped = 0;
      logic [2:0] first_kind;
      logic [47:0] first_addr;
      if (thread_may_skip[header.thread]) begin
        thread_may_skip[header.thread] = 0;
        allowed = seeds_skipped - steps_skipped;
      end
      for (int k = 0; k <= allowed && !matched; k++) begin
        if (!script_next(header.thread, kind, addr)) begin
          break;
        end
        if (k == 0) begin
          first_kind = kind;
          first_addr = addr;
        end
        matched = kind == header.ftype && addr == header.addr;
        skipped = k;
      end
      if (!matched) begin
        fail(ME, $sformatf("thread %0d request type %0d addr %h, script expects type %0d addr %h%s",
                           header.thread, header.ftype, header.addr, first_kind, first_addr,
                           allowed > 0 ? $sformatf(" or one of the next %0d after a restart", allowed) : ""));
      end else begin
        steps_skipped += skipped;
      end
    end
  endfunction

  function automatic void check_completion(header_t header);
    job_t head;
    if (outstanding.size() == 0) begin
      fail(ME, $sformatf("completion with no request outstanding: %s", header_text(header)));
      return;
    end
    head = outstanding.pop_front();
    if (header.ftype != head.ftype || header.tag != head.tag || header.gen != head.gen ||
        header.thread != head.thread || header.seed != head.seed) begin
      fail(ME, $sformatf("completion %s, expected type %0d tag %0d gen %0d thread %0d seed %h",
                         header_text(header), head.ftype, head.tag, head.gen, head.thread, head.seed));
    end
    stat_completions_checked++;
  endfunction

  function automatic void deliver(frame_t frame, header_t header);
    if (host) begin
      if (!is_completion(header.ftype)) begin
        fail(ME, $sformatf("request from the engine in module role: %s", header_text(header)));
        return;
      end
      check_completion(header);
    end else begin
      job_t job;
      if (!is_request(header.ftype)) begin
        fail(ME, $sformatf("completion from the engine in host role: %s", header_text(header)));
        return;
      end
      check_request(header);
      job.ftype = header.ftype == F_READ_REQ ? F_READ_CPL : F_WRITE_CPL;
      job.tag = header.tag;
      job.gen = header.gen;
      job.thread = header.thread;
      job.seed = header.seed;
      job.ready = cycle + latency;
      jobs.push_back(job);
      stat_requests_accepted++;
    end
  endfunction

  function automatic void send_nak(longint number);
    nak_pending = 1;
    nak_abs = number;
    dropping = 1;
  endfunction

  function automatic void receive(frame_t frame);
    header_t header = header_of(frame);
    if (!crc_good(frame)) begin
      if (state == UP) begin
        if (!explain_fault(frame) && !exempt) begin
          fail(ME, $sformatf("CRC error in a frame from the engine: %s", header_text(header)));
        end
        send_nak(expect_abs);
      end else if (state == TRAINING && !exempt) begin
        fail(ME, "CRC error in a frame from the engine during training");
      end
      return;
    end
    check_format(frame, header);

    if (state == TRAINING) begin
      if (header.ftype == F_START) begin
        seen = 1;
        if (header.seen) begin
          state = UP;
        end
        return;
      end
      if (!seen) begin
        return;
      end
      state = UP;
    end

    // Up; the start frame that sends us back to training counts as seen in it
    if (header.ftype == F_START) begin
      if (!header.seen) begin
        restart_training(1);
      end
      return;
    end
    take_ack(header);
    if (!is_sequenced(header.ftype)) begin
      if (log_engine) begin
        engine_log.push_back({64'(cycle), 64'(-1), 1'b0, header.ftype, header.nak, header.ack});
      end
      return;
    end
    begin
      longint position = engine_abs(header.seq);
      longint firsts = stat_engine_first;
      track_engine(frame, header, 0);
      if (log_engine) begin
        engine_log.push_back({64'(cycle), 64'(position), 1'(stat_engine_first != firsts), header.ftype, header.nak,
                              header.ack});
      end
    end
    begin
      logic [11:0] distance = header.seq - expect_abs[11:0];
      if (distance == 0) begin
        expect_abs++;
        dropping = 0;
        stat_accepted++;
        deliver(frame, header);
      end else if (distance < 12'd2048) begin
        if (!dropping) begin
          send_nak(expect_abs);
        end
      end
    end
  endfunction

  // Transmit

  function automatic bit new_frame(output frame_t body);
    header_t header = '0;
    beat_t payload;
    logic [11:0] seq = next_abs[11:0];
    body = '0;
    if (pause_new || skip_pause || !active) begin
      return 0;
    end
    if (host) begin
      if (arm_stray_completion) begin
        arm_stray_completion = 0;
        header = blank_header(F_WRITE_CPL);
        header.seq = seq;
        header.tag = 8'hC3;
        header.gen = 4'd6;
        header.thread = 4'd9;
        header.seed = 31'h1357;
        expected_records.push_back(error_record(REC_TAG, header.thread, header.tag, header.gen, seq, 0));
        body = frame_body(header, '0);
        return 1;
      end
      if (requests_left <= 0) begin
        return 0;
      end
      header.ftype = (write_every > 0 && host_count % write_every == write_every - 1) ? F_WRITE_REQ : F_READ_REQ;
      header.seq = seq;
      header.tag = host_count[7:0];
      header.gen = host_count[11:8];
      header.thread = 4'(host_count % 8);
      header.addr = {2'b00, 40'(host_count * 7), 6'b0};
      header.seed = host_seed;
      host_seed = next_seed(host_seed);
      payload = natural_payload(header);
      if (arm_bad_wdata && header.ftype == F_WRITE_REQ) begin
        beat_t flip = beat_t'(1) << (host_count % 256) | beat_t'(32'h00C0_0000) << 160;
        arm_bad_wdata = 0;
        payload ^= flip;
        expected_records.push_back(error_record(REC_WDATA, header.thread, header.tag, header.gen, seq,
                                                or_fold(flip)));
      end
      begin
        job_t job;
        job.ftype = header.ftype == F_READ_REQ ? F_READ_CPL : F_WRITE_CPL;
        job.tag = header.tag;
        job.gen = header.gen;
        job.thread = header.thread;
        job.seed = header.seed;
        job.ready = '0;
        outstanding.push_back(job);
      end
      host_count++;
      requests_left--;
      body = frame_body(header, payload);
      return 1;
    end

    // Memory module
    if (arm_stray_request > 0) begin
      arm_stray_request--;
      stray_cycle = cycle;
      header = blank_header(F_READ_REQ);
      header.seq = seq;
      header.tag = 8'h5A;
      header.gen = 4'd3;
      header.thread = 4'd2;
      header.addr = 48'h40;
      header.seed = 31'h2468;
      expected_records.push_back(error_record(REC_TAG, header.thread, header.tag, header.gen, seq, 0));
      body = frame_body(header, '0);
      return 1;
    end
    if (dup_pending) begin
      dup_pending = 0;
      dup_gap = cycle - last_completion_cycle;
      body = last_completion;
      body[19:8] = seq;
      header = header_of(body);
      expected_records.push_back(error_record(REC_TAG, header.thread, header.tag, header.gen, seq, 0));
      return 1;
    end
    while (hold_tag >= 0 && jobs.size() > 0 && int'(jobs[0].tag) == hold_tag) begin
      held_jobs.push_back(jobs.pop_front());
    end
    if (hold_completions && probe_left > 0 && probe_tag < 0 && jobs.size() + held_jobs.size() == 256 &&
        jobs.size() > 0) begin
      // Every tag is open, so the engine's next request must take the one this frees
      probe_left--;
      probe_tag = jobs[0].tag;
      probe_sent = cycle;
    end else if (hold_completions || jobs.size() == 0 || jobs[0].ready > cycle) begin
      return 0;
    end
    header.ftype = jobs[0].ftype;
    header.seq = seq;
    header.tag = jobs[0].tag;
    header.gen = jobs[0].gen;
    header.thread = jobs[0].thread;
    header.seed = jobs[0].seed;
    if (arm_wrong_gen) begin
      arm_wrong_gen = 0;
      header.gen = header.gen + 4'd1;
      expected_records.push_back(error_record(REC_TAG, header.thread, header.tag, header.gen, seq, 0));
      body = frame_body(header, natural_payload(header));
      return 1;
    end
    if (arm_wrong_type && header.ftype == F_READ_CPL) begin
      arm_wrong_type = 0;
      header.ftype = F_WRITE_CPL;
      expected_records.push_back(error_record(REC_TAG, header.thread, header.tag, header.gen, seq, 0));
      body = frame_body(header, '0);
      return 1;
    end
    void'(jobs.pop_front());
    payload = natural_payload(header);
    if (arm_wrong_data && header.ftype == F_READ_CPL) begin
      beat_t flip = beat_t'(32'h0000_0100) << 64 | beat_t'(32'h8000_0000) << 224;
      arm_wrong_data = 0;
      payload ^= flip;

      // The thread field is not part of the match; a DATA record carries the stored thread
      expected_records.push_back(error_record(REC_DATA, header.thread, header.tag, header.gen, seq, or_fold(flip)));
      header.thread = header.thread ^ 4'd1;
    end
    body = frame_body(header, payload);
    tag_answered[header.tag] = 1;
    if (arm_dup) begin
      arm_dup = 0;
      dup_pending = 1;
    end
    last_completion = body;
    last_completion_cycle = cycle;
    return 1;
  endfunction

  function automatic frame_t next_frame();
    frame_t body;
    frame_t frame;
    bit first = 0;
    bit replay = 0;
    bit bad_idle = 0;
    bit stray_ack;
    header_t header;
    longint acked;
    longint freed;

    if (state == TRAINING) begin
      header = blank_header(F_START);
      header.seen = seen;
      header.ack = 12'd4095;

      // A faulty partner: ack fields that would free frames or rewind, were they taken
      if (start_ack_junk) begin
        header.ack = 12'(1 + start_count % 3);
        header.nak = start_count % 2;
        start_count++;
      end
      return make_frame(header);
    end

    // Start frames with seen 1 while up, with chosen ack fields
    if (arm_start_seen > 0 && !bad_idle_next) begin
      arm_start_seen--;
      header = blank_header(F_START);
      header.seen = 1;
      header.ack = start_ack[arm_start_seen];
      header.nak = start_nak[arm_start_seen];
      return make_frame(header);
    end

    if (bad_idle_next) begin
      // The new frame held back by the bad idle frame goes out in the very next slot
      bad_idle_next = 0;
      body = held_body;
      ring[next_abs % 256] = body;
      bad_idle_number = next_abs;
      bad_idle_paired = !in_replay;
      next_abs++;
      first = !in_replay;
      replay = in_replay;
    end else if (arm_bad_idle && !in_replay && !nak_pending && next_abs - oldest_abs < 255 && new_frame(held_body)) begin
      arm_bad_idle = 0;
      bad_idle_next = 1;
      bad_idle = 1;
      bad_idle_cycle = cycle;
      body = frame_body(blank_header(F_IDLE), '0);
    end else if (in_replay && !skip_pause) begin
      // Skip the second frame of the replay, then pause until the NAK, so that exactly one
      // frame arrives out of order
      if (skip_active && replay_count == 1 && replay_abs + 1 < next_abs) begin
        skip_active = 0;
        replay_abs++;
        skip_pause = 1;
        header = header_of(ring[replay_abs % 256]);
        expected_records.push_back(error_record(REC_ORDER, header.thread, header.tag, header.gen, header.seq, 0));
      end
      if (replay_abs == bad_idle_number) begin
        bad_idle_resent = 1;
      end
      body = ring[replay_abs % 256];
      replay_abs++;
      replay_count++;
      if (replay_abs == next_abs || skip_pause) begin
        in_replay = replay_abs != next_abs && !skip_pause;
      end
      replay = 1;
    end else if (next_abs - oldest_abs < 255 && new_frame(body)) begin
      ring[next_abs % 256] = body;
      next_abs++;
      first = 1;
    end else if (arm_reserved_type > 0) begin
      // Type 6 is received as idle; the unused fields carry junk that must be ignored
      arm_reserved_type--;
      header = blank_header(3'd6);
      header.seq = 12'hABC;
      header.tag = 8'h77;
      header.addr = 48'h1234_5678_9AC0;
      body = frame_body(header, '0);
    end else begin
      body = frame_body(blank_header(F_IDLE), '0);
    end

    // Acknowledgement of what we received, held back if the test says so
    if (ack_switch_cycle >= 0 && longint'(cycle) >= ack_switch_cycle) begin
      ack_hold_at = ack_switch_to;
      ack_switch_cycle = -1;
      ack_switch_done = cycle;
    end
    acked = expect_abs;
    if (ack_hold_at >= 0 && acked > ack_hold_at) begin
      acked = ack_hold_at;
    end
    if (arm_nak_abs >= 0 && !nak_pending) begin
      nak_pending = 1;
      nak_abs = arm_nak_abs;
      arm_nak_abs = -1;
    end
    freed = nak_pending ? nak_abs : acked;
    frame = stamp(body, nak_pending, nak_pending ? nak_abs[11:0] : acked[11:0] - 12'd1);
    if (nak_pending) begin
      stat_naks_sent++;
    end

    // An ACK that names a frame of our choice, which frees nothing in our own records
    stray_ack = arm_ack_number >= 0 && !nak_pending;
    if (stray_ack) begin
      frame = stamp(body, 1'b0, arm_ack_number[11:0]);
      arm_ack_number = -1;
    end

    // Faults, never on a frame that carries a NAK
    if (bad_idle) begin
      frame[corrupt_bit] = ~frame[corrupt_bit];
    end else if (first && !nak_pending) begin
      if (arm_drop_new > 0) begin
        arm_drop_new--;
        frame = stamp(frame_body(blank_header(F_IDLE), '0), 1'b0, acked[11:0] - 12'd1);
      end else if (arm_corrupt_new > 0) begin
        arm_corrupt_new--;
        frame[corrupt_bit] = ~frame[corrupt_bit];
      end
    end else if (replay && !nak_pending && arm_corrupt_replay > 0) begin
      arm_corrupt_replay--;
      frame[corrupt_bit] = ~frame[corrupt_bit];
    end
    if (crc_good(frame) && !stray_ack) begin
      freed_notes.push_back({64'(cycle), 64'(freed)});
      if (freed > freed_new) begin
        freed_new = freed;
      end
    end
    nak_pending = 0;
    return frame;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Receive a frame once its beat 1 is in
    if (!active) begin
      have_beat0 = 0;
    end else if (have_beat0) begin
      have_beat0 = 0;
      if (state != DOWN) begin
        receive({from_phy(rx_phy), beat0});
      end
    end else if (rx_sof) begin
      beat0 = from_phy(rx_phy);
      have_beat0 = 1;
    end

    // Acknowledgements older than the engine's turnaround are surely taken
    while (freed_notes.size() > 0 && freed_notes[0].cycle + turnaround < cycle) begin
      freed_old = freed_notes[0].freed;
      void'(freed_notes.pop_front());
    end

    // Replay timer
    if (state == UP) begin
      if (next_abs != oldest_abs) begin
        replay_timer++;
        if (replay_timer >= timeout) begin
          stat_timeouts++;
          rewind(oldest_abs);
        end
      end else begin
        replay_timer = 0;
      end
    end

    // Down: link idle for down_cycles, then training
    if (active && state == DOWN && !tx_second && down_left == 0) begin
      restart_training(0);
    end

    // Transmit: a frame in every two-cycle slot
    if (tx_second) begin
      tx_second = 0;
      tx_phy <= to_phy(tx_frame[511:256]);
      tx_sof <= 1'b0;
    end else if (!active || silent || state == DOWN || (arm_slip && state == UP)) begin
      // A slip of one cycle of link idle moves our slots against the engine's
      arm_slip = state == UP ? 0 : arm_slip;
      if (state == DOWN && down_left > 0) begin
        down_left--;
      end
      tx_phy <= '0;
      tx_sof <= 1'b0;
    end else begin
      tx_frame = next_frame();
      tx_second = 1;
      tx_phy <= to_phy(tx_frame[255:0]);
      tx_sof <= 1'b1;
    end
  end

endmodule
