// PHY pin monitor: frame integrity on our transmit pins and the NAK latency of our receiver
module lex_phy_monitor
  import lex_tb_pkg::*;
(
  input  logic clk,
  input  logic [255:0] tx_phy,
  input  logic tx_sof,
  input  logic [255:0] rx_phy,
  input  logic rx_sof
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam string ME = "phy monitor";
  localparam int NAK_LIMIT = 12;
  localparam int DOWN_LIMIT = 1024;

  typedef enum logic [1:0] {
    DOWN,
    TRAINING,
    UP
  } link_t;

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_START,
    TX_RUN
  } tx_state_t;

  typedef struct packed {
    logic [63:0] cycle;
    frame_t frame;
  } received_t;

  typedef struct packed {
    logic [63:0] cycle;
    logic [11:0] number;
  } nak_t;

  typedef struct packed {
    logic [63:0] cycle;
    logic [11:0] ack;
  } ack_t;

  // Controls
  bit armed = 0;
  bit exempt = 0;
  bit expect_running = 0;
  bit module_role = 0;
  bit force_valid [8];
  logic [19:0] force_frame [8];
  bit force_spent [8];
  int queue_margin = 24;

  // Pin framing
  longint cycle = 0;
  bit tx_in_frame = 0;
  beat_t tx_beat0;
  longint tx_beat0_cycle = 0;
  longint tx_idle_run = 0;
  longint tx_beat0_idle = 0;
  longint tx_frames_begun = 0;
  tx_state_t tx_state = TX_IDLE;
  longint tx_up_cycle = -1;
  longint rx_restart_cycle = -1000;
  bit rx_in_frame = 0;
  beat_t rx_beat0;
  longint rx_beat0_cycle = 0;

  // Shadow of our receiver, run NAK_LIMIT + 1 cycles behind the pins
  received_t pending [$];
  nak_t naks [$];
  ack_t acks [$];
  logic [11:0] ack_floor = '0;
  link_t state = DOWN;
  bit seen = 0;
  longint expect_abs = 0;
  bit dropping = 0;
  longint accepted = 0;
  longint accepted_requests = 0;
  longint built = 0;

  // Statistics since the last clear
  longint nak_frames = 0;
  longint crc_errors_up = 0;
  longint forced_refusals = 0;
  longint queue_refusals = 0;
  longint worst_nak_latency = 0;
  longint nak_idle_frames = 0;
  longint shortest_down = -1;
  longint trainings = 0;
  longint rx_starts_down = 0;
  longint rx_sequenced_down = 0;

  initial begin
    for (int i = 0; i < 8; i++) begin
      force_valid[i] = 0;
      force_frame[i] = '0;
      force_spent[i] = 0;
    end
  end

  function automatic bit tx_is_idle();
    return tx_state == TX_IDLE && !tx_in_frame;
  endfunction

  function automatic void clear_counts();
    nak_frames = 0;
    crc_errors_up = 0;
    forced_refusals = 0;
    queue_refusals = 0;
    nak_idle_frames = 0;
  endfunction

  function automatic void new_run();
    for (int i = 0; i < 8; i++) begin
      force_spent[i] = 0;
    end
    clear_counts();
  endfunction

  function automatic void flush(longint cutoff);
    while (pending.size() > 0 && pending[0].cycle < cutoff) begin
      void'(pending.pop_front());
    end
    naks.delete();
    acks.delete();
  endfunction

  function automatic void reset_shadow(link_t next_state);
    state = next_state;
    seen = 0;
    expect_abs = 0;
    dropping = 0;
    accepted = 0;
    accepted_requests = 0;
    built = 0;
    ack_floor = '0;
  endfunction

  // Consume the first NAK for number within NAK_LIMIT cycles after the cause
  function automatic bit take_nak(longint cause, longint number);
    foreach (naks[i]) begin
      if (naks[i].number == number[11:0] && naks[i].cycle > cause && naks[i].cycle <= cause + NAK_LIMIT) begin
        if (naks[i].cycle - cause > worst_nak_latency) begin
          worst_nak_latency = naks[i].cycle - cause;
        end
        naks.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void expect_nak(longint cause, string why);
    if (!take_nak(cause, expect_abs)) begin
      fail(ME, $sformatf("no NAK for %0d on the TX pins within %0d cycles of the %s frame whose beat 1 was at cycle %0d",
                         expect_abs % 4096, NAK_LIMIT, why, cause));
    end
    dropping = 1;
  endfunction

  function automatic void go_up(longint when);
    state = UP;
    expect_abs = 0;
    dropping = 0;
    accepted = 0;
    accepted_requests = 0;
    ack_floor = '0;
    if (tx_up_cycle >= 0 && tx_up_cycle <= when && !exempt) begin
      fail(ME, $sformatf("TX left training at cycle %0d, before the frame that brings the link up (cycle %0d)",
                         tx_up_cycle, when));
    end
  endfunction

  // An ACK never goes back and never names a frame that had not arrived when it was sent
  function automatic void check_ack(ack_t item);
    logic [11:0] named = item.ack + 12'd1;
    if (state != UP || exempt) begin
      return;
    end
    if (12'(expect_abs[11:0] - named) >= 12'd2048) begin
      fail(ME, $sformatf("TX frame at cycle %0d carries ACK %0d, but only frames up to %0d had been accepted",
                         item.cycle, item.ack, (expect_abs - 1) % 4096));
    end else if (12'(named - ack_floor) >= 12'd2048) begin
      fail(ME, $sformatf("TX frame at cycle %0d carries ACK %0d, behind an earlier ACK %0d", item.cycle, item.ack,
                         ack_floor - 12'd1));
    end else begin
      ack_floor = named;
    end
  endfunction

  function automatic void process(received_t item);
    frame_t frame = item.frame;
    header_t header = header_of(frame);
    bit good = crc_good(frame);
    logic [11:0] distance;

    if (state == DOWN) begin
      return;
    end
    if (state == TRAINING) begin
      if (!good) begin
        return;
      end
      if (header.ftype == F_START) begin
        seen = 1;
        if (header.seen) begin
          go_up(item.cycle);
        end
        return;
      end
      if (!seen) begin
        if (tx_up_cycle >= 0 && item.cycle > tx_up_cycle + 16 && !exempt) begin
          fail(ME, "TX left training with no good start frame received");
          tx_up_cycle = -1;
        end
        return;
      end
      go_up(item.cycle);
    end

    // Up: the receive table of the link protocol
    if (!good) begin
      crc_errors_up++;
      expect_nak(item.cycle, "CRC error");
      return;
    end
    if (header.ftype == F_START) begin
      if (!header.seen) begin
        reset_shadow(TRAINING);
      end
      return;
    end
    if (!is_sequenced(header.ftype)) begin
      return;
    end
    distance = header.seq - expect_abs[11:0];
    if (distance >= 12'd2048) begin
      return;
    end
    if (distance != 0) begin
      if (!dropping) begin
        expect_nak(item.cycle, "gap");
      end
      return;
    end

    // Forced NAK on this position, once per run
    for (int i = 0; i < 8; i++) begin
      if (force_valid[i] && !force_spent[i] && force_frame[i] == accepted[19:0]) begin
        force_spent[i] = 1;
        forced_refusals++;
        expect_nak(item.cycle, $sformatf("forced (position %0d)", accepted));
        return;
      end
    end

    // Module role: a full completion queue refuses; its exact edge is inside the pipelines
    if (module_role && is_request(header.ftype)) begin
      longint queued = accepted_requests - built;
      if (queued >= 256 - queue_margin && take_nak(item.cycle, expect_abs)) begin
        queue_refusals++;
        dropping = 1;
        return;
      end
      if (queued > 256 + queue_margin) begin
        fail(ME, $sformatf("request accepted with about %0d completions queued", queued));
      end
    end

    expect_abs++;
    dropping = 0;
    accepted++;
    if (is_request(header.ftype)) begin
      accepted_requests++;
    end
  endfunction

  function automatic void transmitted(frame_t frame, longint when);
    header_t header = header_of(frame);
    if (header.ftype == F_START) begin
      if (header.nak) begin
        fail(ME, "start frame with nak 1");
      end
      if (tx_state == TX_IDLE) begin
        // Down to training: link idle for the whole down time first, whatever the cause
        trainings++;
        if (shortest_down < 0 || tx_beat0_idle < shortest_down) begin
          shortest_down = tx_beat0_idle;
        end
        if (tx_beat0_idle < DOWN_LIMIT) begin
          fail(ME, $sformatf("start frame at cycle %0d after only %0d cycles of link idle on the TX pins", when,
                             tx_beat0_idle));
        end

        // Our own restart: training began a few cycles before its first start frame
        flush(when - 16);
        reset_shadow(TRAINING);
        tx_up_cycle = -1;
      end else if (tx_state == TX_RUN) begin
        // From the up state only a partner's restart leads back to training, and the
        // shadow follows it when it reaches that start frame
        tx_up_cycle = -1;
        if (when - rx_restart_cycle > 24 && !exempt) begin
          fail(ME, "TX went back to training with no start frame with seen 0 received");
        end
      end
      tx_state = TX_START;
      if (header.seen && state == TRAINING) begin
        seen = 1;
      end
      return;
    end
    if (tx_state == TX_IDLE && !exempt) begin
      fail(ME, $sformatf("frame type %0d after link idle, without training", header.ftype));
    end
    if (tx_state == TX_START) begin
      tx_up_cycle = when;
    end
    tx_state = TX_RUN;
    if (header.nak) begin
      nak_frames++;
      naks.push_back({64'(when), header.ack});
      if (header.ftype == F_IDLE) begin
        nak_idle_frames++;
      end
    end else if (crc_good(frame) && !exempt) begin
      acks.push_back({64'(when), header.ack});
    end
    if (module_role && crc_good(frame) && is_sequenced(header.ftype)) begin
      logic [11:0] distance = header.seq - built[11:0];
      if (distance < 12'd2048) begin
        built += distance + 1;
      end
    end
  endfunction

  always @(posedge clk) begin
    longint now;
    cycle++;

    // Values sampled at this edge were on the pins in the cycle before it
    now = cycle - 1;

    if (!armed) begin
      tx_in_frame = 0;
      rx_in_frame = 0;
      tx_idle_run = 0;
      tx_state = TX_IDLE;
      reset_shadow(DOWN);
      flush(now + 1);
    end else begin
      // Our transmit pins
      if (tx_in_frame) begin
        tx_in_frame = 0;
        tx_idle_run = tx_phy == '0 && !tx_sof ? 1 : 0;
        if (tx_sof && !exempt) begin
          fail(ME, "TX sof high on beat 1");
        end
        if (tx_phy == '0 && !exempt) begin
          fail(ME, "TX beat 1 is link idle: partial frame");
        end
        transmitted({from_phy(tx_phy), tx_beat0}, tx_beat0_cycle);
      end else if (tx_sof) begin
        tx_beat0 = from_phy(tx_phy);
        tx_beat0_cycle = now;
        tx_beat0_idle = tx_idle_run;
        tx_idle_run = 0;
        tx_frames_begun++;
        tx_in_frame = 1;
      end else begin
        tx_idle_run = tx_phy == '0 ? tx_idle_run + 1 : 0;
        if (tx_phy != '0 && !exempt) begin
          fail(ME, "TX data nonzero with sof low outside a frame");
        end
        if (tx_state != TX_IDLE) begin
          if (expect_running && !exempt) begin
            fail(ME, "TX stopped sending frames");
          end
          tx_state = TX_IDLE;
          reset_shadow(DOWN);
          flush(now + 1);
        end
      end

      // Our receive pins
      if (rx_in_frame) begin
        frame_t frame;
        header_t header;
        frame = {from_phy(rx_phy), rx_beat0};
        header = header_of(frame);
        rx_in_frame = 0;
        if (header.ftype == F_START && !header.seen && crc_good(frame)) begin
          rx_restart_cycle = now;
        end
        if (tx_state == TX_IDLE && crc_good(frame)) begin
          rx_starts_down += header.ftype == F_START && header.seen;
          rx_sequenced_down += is_sequenced(header.ftype);
        end
        pending.push_back({64'(now), frame});
      end else if (rx_sof) begin
        rx_beat0 = from_phy(rx_phy);
        rx_beat0_cycle = now;
        rx_in_frame = 1;
      end

      // Shadow, once every NAK that a frame may cause is on the pins. An ACK sent in a cycle is
      // checked against the frames whose beat 1 came before it.
      while (pending.size() > 0 && pending[0].cycle + NAK_LIMIT < now) begin
        while (acks.size() > 0 && acks[0].cycle <= pending[0].cycle) begin
          check_ack(acks.pop_front());
        end
        process(pending.pop_front());
      end
      while (acks.size() > 0 && acks[0].cycle + NAK_LIMIT < now &&
             (pending.size() == 0 || pending[0].cycle > acks[0].cycle)) begin
        check_ack(acks.pop_front());
      end
      while (naks.size() > 0 && (pending.size() == 0 || pending[0].cycle >= naks[0].cycle) &&
             naks[0].cycle + NAK_LIMIT < now) begin
        if (!exempt) begin
          fail(ME, $sformatf("NAK for %0d at cycle %0d with no cause in the %0d cycles before it",
                             naks[0].number, naks[0].cycle, NAK_LIMIT));
        end
        void'(naks.pop_front());
      end
    end
  end

endmodule
