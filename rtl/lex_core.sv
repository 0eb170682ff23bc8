// Link engine on the switched supply (VDD_SW): every output leaves through lex_iso
module lex_core
  import lex_pkg::*;
(
  input  logic clk_link,
  // VDD_SW reset from lex_pwr, asynchronously set; resynchronized inside
  input  logic sw_reset,
  input  logic test_mode,

  // PHY receive, straight from the pins
  input  logic [255:0] phy_rx_data,
  input  logic phy_rx_sof,

  // Run control and configuration from lex_csr (pclk, static while run is 1). The bank
  // field is read by the memory port only.
  input  logic run,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // Ordered power-down from lex_pwr
  input  logic stop_req,
  output logic tx_idle,

  // PHY transmit, through the clamps
  output logic [255:0] phy_tx_data,
  output logic phy_tx_sof,

  // Script fetch from lex_aomem: data three cycles after the request
  output logic scr_req,
  output logic [7:0] scr_addr,
  input  logic [63:0] scr_rdata,
  input  logic scr_rvalid,

  // Error records to lex_aomem
  output logic log_valid,
  output logic [63:0] log_record,

  // Counter snapshot handshake with lex_csr (four-phase, snap_req on pclk)
  input  logic snap_req,
  output logic snap_ack,
  output logic [COUNTERS-1:0][31:0] counters,

  // Status to lex_csr
  output logic link_up,
  output logic done
);

  // Reset, two more flops of clk_link after the synchronizer in lex_pwr
  logic reset_stage;
  logic rst;

  always_ff @(posedge clk_link) begin
    reset_stage <= sw_reset;
    rst <= reset_stage;
  end

  // Levels from pclk
  logic run_sync;
  logic snap_sync;

  lex_sync u_sync_run (
    .clk(clk_link),
    .rst_n(1'b1),
    .d(run),
    .q(run_sync)
  );

  lex_sync u_sync_snap (
    .clk(clk_link),
    .rst_n(1'b1),
    .d(snap_req),
    .q(snap_sync)
  );

  // Run control: the configuration is copied on the synchronized rise of run, and the units
  // start from it one cycle later
  logic run_seen;
  logic cfg_load;
  logic run_start;
  logic running;

  assign cfg_load = run_sync && !run_seen;

  always_ff @(posedge clk_link) begin
    if (rst) begin
      run_seen <= 1'b0;
      run_start <= 1'b0;
      running <= 1'b0;
    end else begin
      run_seen <= run_sync;
      run_start <= cfg_load;
      running <= run_seen;
    end
  end

  // Configuration copy, clocked only when a run starts
  logic cfg_clk;
  logic cfg_role;
  logic [THREADS-1:0] cfg_thread_en;
  logic [THREADS-1:0][7:0] cfg_thread_start;
  logic [30:1] cfg_seed;
  logic [15:0] cfg_replay_timeout;
  logic [15:0] cfg_fault_period;
  logic [8:0] cfg_fault_bit;
  logic cfg_fault_drop;
  fault_entry_t [FAULT_ENTRIES-1:0] cfg_fault;
  force_entry_t [FORCE_ENTRIES-1:0] cfg_force_nak;

  lex_icg u_icg_cfg (
    .clk(clk_link),
    .enable(cfg_load || rst),
    .test_mode(test_mode),
    .gclk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_role <= 1'b0;
      cfg_thread_en <= '0;
      cfg_thread_start <= '0;
      cfg_seed <= '0;
      cfg_replay_timeout <= '0;
      cfg_fault_period <= '0;
      cfg_fault_bit <= '0;
      cfg_fault_drop <= 1'b0;
      cfg_fault <= '0;
      cfg_force_nak <= '0;
    end else begin
      cfg_role <= cfg.role;
      cfg_thread_en <= cfg.thread_en[THREADS-1:0];
      cfg_thread_start <= cfg.thread_start[THREADS-1:0];
      cfg_seed <= cfg.seed[30:1];
      cfg_replay_timeout <= cfg.replay_timeout;
      cfg_fault_period <= cfg.fault_period;
      cfg_fault_bit <= cfg.fault_bit;
      cfg_fault_drop <= cfg.fault_drop;
      cfg_fault <= cfg.fault;
      cfg_force_nak <= cfg.force_nak;
    end
  end

  // Link state and receive side
  logic training;
  logic seen;
  logic restart;
  logic went_up;
  logic [11:0] expected;
  logic [11:0] expected_last;
  logic nak_request;
  logic ack_valid;
  logic ack_nak;
  logic [11:0] ack_number;
  logic head_valid;
  logic [2:0] head_type;
  logic [7:0] head_tag;
  logic [30:0] early_seed;
  logic frame_valid;
  logic [2:0] frame_type;
  logic [11:0] frame_seq;
  logic [7:0] frame_tag;
  logic [3:0] frame_gen;
  logic [3:0] frame_thread;
  logic [30:0] frame_seed;
  logic [255:0] payload;
  logic good;
  logic accepted;
  logic sequenced;
  logic ahead;
  logic refused_nak;
  logic crc_error;
  logic nak_received;
  logic queue_full;
  logic tx_drained;

  lex_rx u_rx (
    .clk(clk_link),
    .rst(rst),
    .running(running),
    .run_start(run_start),
    .role(cfg_role),
    .force_nak(cfg_force_nak),
    .queue_full(queue_full),
    .tx_drained(tx_drained),
    .phy_rx_data(phy_rx_data),
    .phy_rx_sof(phy_rx_sof),
    .training(training),
    .up(link_up),
    .seen(seen),
    .restart(restart),
    .went_up(went_up),
    .expected(expected),
    .expected_last(expected_last),
    .nak_request(nak_request),
    .ack_valid(ack_valid),
    .ack_nak(ack_nak),
    .ack_number(ack_number),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_tag(head_tag),
    .early_seed(early_seed),
    .frame_valid(frame_valid),
    .frame_type(frame_type),
    .frame_seq(frame_seq),
    .frame_tag(frame_tag),
    .frame_gen(frame_gen),
    .frame_thread(frame_thread),
    .frame_seed(frame_seed),
    .payload(payload),
    .good(good),
    .accepted(accepted),
    .sequenced(sequenced),
    .ahead(ahead),
    .refused_nak(refused_nak),
    .crc_error(crc_error),
    .nak_received(nak_received)
  );

  // Tags, scoreboard, completion queue and error records
  logic alloc;
  logic [255:0] tag_open;
  logic [255:0][3:0] tag_gen;
  logic tags_idle;
  logic pop;
  logic queue_ready;
  logic [47:0] queue_entry;
  logic completed;
  logic [8:0] tags_lost;
  logic req_valid;
  logic [2:0] req_type;
  logic [7:0] req_tag;
  logic [3:0] req_gen;
  logic [3:0] req_thread;
  logic [39:0] req_line;
  logic [30:0] req_seed;

  lex_chk u_chk (
    .clk(clk_link),
    .rst(rst),
    .role(cfg_role),
    .run_start(run_start),
    .restart(restart),
    .alloc(alloc),
    .alloc_tag(req_tag),
    .alloc_gen(req_gen),
    .alloc_write(req_type == TYPE_WR_REQ),
    .alloc_thread(req_thread),
    .alloc_seed(req_seed),
    .tag_open(tag_open),
    .tag_gen(tag_gen),
    .tags_idle(tags_idle),
    .pop(pop),
    .queue_ready(queue_ready),
    .queue_full(queue_full),
    .queue_entry(queue_entry),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_tag(head_tag),
    .early_seed(early_seed),
    .frame_valid(frame_valid),
    .frame_type(frame_type),
    .frame_seq(frame_seq),
    .frame_tag(frame_tag),
    .frame_gen(frame_gen),
    .frame_thread(frame_thread),
    .frame_seed(frame_seed),
    .payload(payload),
    .good(good),
    .accepted(accepted),
    .sequenced(sequenced),
    .ahead(ahead),
    .refused_nak(refused_nak),
    .expected(expected),
    .log_valid(log_valid),
    .log_record(log_record),
    .completed(completed),
    .tags_lost(tags_lost)
  );

  // Scripts and the staged request
  logic send_new;

  lex_seq u_seq (
    .clk(clk_link),
    .rst(rst),
    .running(running),
    .run_start(run_start),
    .restart(restart),
    .role(cfg_role),
    .thread_en(cfg_thread_en),
    .thread_start(cfg_thread_start),
    .seed({cfg_seed, 1'b1}),
    .scr_req(scr_req),
    .scr_addr(scr_addr),
    .scr_rdata(scr_rdata),
    .scr_rvalid(scr_rvalid),
    .tag_open(tag_open),
    .tag_gen(tag_gen),
    .tags_idle(tags_idle),
    .pop(pop),
    .queue_ready(queue_ready),
    .queue_entry(queue_entry),
    .req_valid(req_valid),
    .req_type(req_type),
    .req_tag(req_tag),
    .req_gen(req_gen),
    .req_thread(req_thread),
    .req_line(req_line),
    .req_seed(req_seed),
    .take(send_new),
    .done(done)
  );

  assign alloc = send_new && !cfg_role;

  // Replay ring and window
  logic [11:0] next_seq;
  logic replay_pending;
  logic window_full;
  logic send_replay;
  logic ring_write;
  logic [7:0] write_slot;
  logic [383:0] write_frame;
  logic [383:0] read_frame;
  logic timeout;

  lex_replay u_replay (
    .clk(clk_link),
    .rst(rst),
    .restart(restart),
    .replay_timeout(cfg_replay_timeout),
    .ack_valid(ack_valid),
    .ack_nak(ack_nak),
    .ack_number(ack_number),
    .send_new(send_new),
    .send_replay(send_replay),
    .next_seq(next_seq),
    .replay_pending(replay_pending),
    .window_full(window_full),
    .ring_write(ring_write),
    .write_slot(write_slot),
    .write_frame(write_frame),
    .read_frame(read_frame),
    .timeout(timeout)
  );

  // Transmit framer and fault injector
  logic new_frame;
  logic slot_start;
  logic drop;
  logic beat_second;
  logic [255:0] beat;
  logic [255:0] beat_faulted;
  logic nak_sent;

  lex_tx u_tx (
    .clk(clk_link),
    .rst(rst),
    .running(running),
    .stop_req(stop_req),
    .training(training),
    .up(link_up),
    .seen(seen),
    .restart(restart),
    .req_valid(req_valid),
    .req_type(req_type),
    .req_tag(req_tag),
    .req_gen(req_gen),
    .req_thread(req_thread),
    .req_line(req_line),
    .req_seed(req_seed),
    .next_seq(next_seq),
    .replay_pending(replay_pending),
    .window_full(window_full),
    .send_new(send_new),
    .send_replay(send_replay),
    .ring_write(ring_write),
    .write_slot(write_slot),
    .write_frame(write_frame),
    .read_frame(read_frame),
    .expected(expected),
    .expected_last(expected_last),
    .nak_request(nak_request),
    .new_frame(new_frame),
    .slot_start(slot_start),
    .drop(drop),
    .beat_second(beat_second),
    .beat(beat),
    .beat_faulted(beat_faulted),
    .phy_tx_data(phy_tx_data),
    .phy_tx_sof(phy_tx_sof),
    .tx_idle(tx_idle),
    .drained(tx_drained),
    .nak_sent(nak_sent)
  );

  lex_fault u_fault (
    .clk(clk_link),
    .rst(rst),
    .run_start(run_start),
    .went_up(went_up),
    .fault(cfg_fault),
    .fault_period(cfg_fault_period),
    .fault_bit(cfg_fault_bit),
    .fault_drop(cfg_fault_drop),
    .new_frame(new_frame),
    .slot_start(slot_start),
    .drop(drop),
    .beat_second(beat_second),
    .beat_in(beat),
    .beat_out(beat_faulted)
  );

  // Counters, each stepped from a flop
  logic sent_new;
  logic sent_replay;
  logic sent_nak;
  logic sent_completion;
  logic [COUNTERS-2:0] count_event;
  logic [COUNTERS-1:0][31:0] count_value;

  always_ff @(posedge clk_link) begin
    if (rst) begin
      sent_new <= 1'b0;
      sent_replay <= 1'b0;
      sent_nak <= 1'b0;
      sent_completion <= 1'b0;
    end else begin
      sent_new <= send_new;
      sent_replay <= send_replay;
      sent_nak <= nak_sent;
      sent_completion <= cfg_role ? send_new : completed;
    end
  end

  assign count_event[CNT_TX_FRAMES] = sent_new;
  assign count_event[CNT_TX_REPLAYS] = sent_replay;
  assign count_event[CNT_RX_ACCEPTED] = accepted;
  assign count_event[CNT_RX_CRC_ERRORS] = crc_error;
  assign count_event[CNT_NAKS_SENT] = sent_nak;
  assign count_event[CNT_NAKS_RECEIVED] = nak_received;
  assign count_event[CNT_TIMEOUTS] = timeout;
  assign count_event[CNT_COMPLETIONS] = sent_completion;
  assign count_event[CNT_ERRORS] = log_valid;
  assign count_event[CNT_LINK_UPS] = went_up;
  assign count_event[CNT_UP_CYCLES] = link_up;

  for (genvar c = 0; c < COUNTERS - 1; c++) begin : g_count
    lex_count u_count (
      .clk(clk_link),
      .rst(rst),
      .clear(run_start),
      .step(count_event[c]),
      .value(count_value[c])
    );
  end

  lex_count #(
    .STEP_WIDTH(9)
  ) u_count_tags_lost (
    .clk(clk_link),
    .rst(rst),
    .clear(run_start),
    .step(tags_lost),
    .value(count_value[CNT_TAGS_LOST])
  );

  // Snapshot for the four-phase handshake, clocked only when it is taken
  logic snap_take;
  logic snap_clk;

  assign snap_take = snap_sync && !snap_ack;

  lex_icg u_icg_snap (
    .clk(clk_link),
    .enable(snap_take || rst),
    .test_mode(test_mode),
    .gclk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (rst) begin
      counters <= '0;
    end else begin
      counters <= count_value;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_sync;
    end
  end

endmodule
