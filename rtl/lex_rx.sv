// Receive parser. Beats are registered at the pins and again in the datapath, the CRC is
// summed over beat 0 and then beat 1, and in the fourth cycle after beat 0 we decide on the
// frame: accept, NAK, drop, or take only its acknowledgement. The link start state machine and
// the expected sequence number, the dropping state and the forced-NAK table live here too.
module lex_rx
  import lex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic running,
  input  logic run_start,
  input  logic role,
  input  force_entry_t [FORCE_ENTRIES-1:0] force_nak,
  input  logic queue_full,
  input  logic tx_drained,

  input  logic [255:0] phy_rx_data,
  input  logic phy_rx_sof,

  // Link state
  output logic training,
  output logic up,
  output logic seen,
  output logic restart,
  output logic went_up,

  // Expected number and NAK requests for the transmitter
  output logic [11:0] expected,
  output logic [11:0] expected_last,
  output logic nak_request,

  // Acknowledgements for the replay controller
  output logic ack_valid,
  output logic ack_nak,
  output logic [11:0] ack_number,

  // Frame view for the checker
  output logic head_valid,
  output logic [2:0] head_type,
  output logic [7:0] head_tag,
  output logic [30:0] early_seed,
  output logic frame_valid,
  output logic [2:0] frame_type,
  output logic [11:0] frame_seq,
  output logic [7:0] frame_tag,
  output logic [3:0] frame_gen,
  output logic [3:0] frame_thread,
  output logic [30:0] frame_seed,
  output logic [255:0] payload,

  // Decision, one cycle after it was taken
  output logic good,
  output logic accepted,
  output logic sequenced,
  output logic ahead,
  output logic refused_nak,

  // Events
  output logic crc_error,
  output logic nak_received
);

  // Lane order to datapath order
  logic [255:0] rx_beat;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign rx_beat[8*(8*slot+lane) +: 8] = phy_rx_data[32*lane+8*slot +: 8];
    end
  end

  // Pin register
  logic [255:0] pin_beat;
  logic pin_first;
  logic listening;

  assign listening = training || up;

  always_ff @(posedge clk) begin
    pin_beat <= rx_beat;
    if (rst) begin
      pin_first <= 1'b0;
    end else begin
      pin_first <= phy_rx_sof && !pin_first && listening;
    end
  end

  assign head_valid = pin_first;
  assign head_type = pin_beat[2:0];
  assign head_tag = pin_beat[39:32];

  // Datapath register
  logic [255:0] stage_beat;
  logic stage_first;

  always_ff @(posedge clk) begin
    stage_beat <= pin_beat;
    if (rst) begin
      stage_first <= 1'b0;
    end else begin
      stage_first <= pin_first;
    end
  end

  assign early_seed = stage_beat[126:96];

  // CRC over beat 0
  logic [31:0] crc_first;
  logic [31:0] sum_first;

  lex_crc_sum #(
    .FIRST(0),
    .WIDTH(256)
  ) u_crc_first (
    .data(stage_beat),
    .sum(crc_first)
  );

  always_ff @(posedge clk) begin
    sum_first <= crc_first;
  end

  // Header and low payload half, held until the decision
  logic [2:0] hold_type;
  logic hold_nak;
  logic hold_seen;
  logic [11:0] hold_seq;
  logic [11:0] hold_ack;
  logic [127:0] payload_low;
  logic check_valid;

  always_ff @(posedge clk) begin
    if (stage_first) begin
      hold_type <= stage_beat[2:0];
      hold_nak <= stage_beat[3];
      hold_seen <= stage_beat[4];
      hold_seq <= stage_beat[19:8];
      hold_ack <= stage_beat[31:20];
      frame_tag <= stage_beat[39:32];
      frame_gen <= stage_beat[43:40];
      frame_thread <= stage_beat[47:44];
      frame_seed <= stage_beat[126:96];
      payload_low <= stage_beat[255:128];
    end
  end

  assign frame_type = hold_type;
  assign frame_seq = hold_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= stage_first;
    end
  end

  // CRC over beat 1 and the received CRC: zero for a good frame
  logic [31:0] crc_second;
  logic [31:0] syndrome;
  logic [127:0] payload_high;

  lex_crc_sum #(
    .FIRST(256),
    .WIDTH(224),
    .AFFINE(1'b1)
  ) u_crc_second (
    .data(stage_beat[223:0]),
    .sum(crc_second)
  );

  always_ff @(posedge clk) begin
    syndrome <= sum_first ^ crc_second ^ stage_beat[255:224];
    payload_high <= stage_beat[127:0];
  end

  assign payload = {payload_high, payload_low};

  // Sequence and forced-NAK checks against the current expected number and position
  logic [11:0] distance;
  logic seq_equal;
  logic seq_ahead;
  logic [19:0] position;
  logic [FORCE_ENTRIES-1:0] spent;
  logic [FORCE_ENTRIES-1:0] force_hit;
  logic decide_valid;

  assign distance = hold_seq - expected;

  always_ff @(posedge clk) begin
    seq_equal <= distance == 12'd0;
    seq_ahead <= !distance[11] && distance != 12'd0;
    for (int i = 0; i < FORCE_ENTRIES; i++) begin
      force_hit[i] <= force_nak[i].valid && !spent[i] && force_nak[i].frame == position;
    end
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= check_valid;
    end
  end

  assign frame_valid = decide_valid;

  // Decision
  logic crc_good;
  logic is_start;
  logic is_sequenced;
  logic is_request;
  logic frame_in;
  logic handle;
  logic restart_now;
  logic went_up_now;
  logic refuse;
  logic at_expected;
  logic accept_now;
  logic gap;
  logic nak_now;
  logic dropping;

  assign crc_good = syndrome == 32'd0;
  assign is_start = hold_type == TYPE_START;
  assign is_sequenced = hold_type inside {TYPE_RD_REQ, TYPE_WR_REQ, TYPE_RD_CPL, TYPE_WR_CPL};
  assign is_request = hold_type inside {TYPE_RD_REQ, TYPE_WR_REQ};
  assign frame_in = decide_valid && listening;

  // A good non-start frame in training after a start frame brings the link up and is handled
  // as the first frame of the up state
  assign handle = frame_in && crc_good && (up || (seen && !is_start));
  assign restart_now = handle && up && is_start && !hold_seen;
  assign went_up_now = frame_in && training && crc_good && (is_start ? hold_seen : seen);

  assign refuse = |force_hit || (role && is_request && queue_full);
  assign at_expected = handle && is_sequenced && seq_equal;
  assign accept_now = at_expected && !refuse;
  assign gap = handle && is_sequenced && seq_ahead;
  assign nak_now = (frame_in && up && !crc_good) || (at_expected && refuse) || (gap && !dropping);

  // Down time. Training begins only after the link has been down, with the transmitter at
  // link idle, for DOWN_CYCLES cycles, so that every frame that either end sent before
  // the restart has left the link and been ignored.
  localparam int DOWN_WIDTH = $clog2(DOWN_CYCLES) + 1;

  logic [DOWN_WIDTH-1:0] down_count;
  logic rested;

  assign rested = down_count == DOWN_WIDTH'(DOWN_CYCLES);

  always_ff @(posedge clk) begin
    if (rst || listening || !tx_drained) begin
      down_count <= '0;
    end else if (!rested) begin
      down_count <= down_count + DOWN_WIDTH'(1);
    end
  end

  // Link state
  always_ff @(posedge clk) begin
    if (rst) begin
      training <= 1'b0;
      up <= 1'b0;
      restart <= 1'b0;
      went_up <= 1'b0;
    end else begin
      restart <= 1'b0;
      went_up <= 1'b0;
      if (!running) begin
        training <= 1'b0;
        up <= 1'b0;
      end else if ((!listening && rested) || restart_now) begin
        training <= 1'b1;
        up <= 1'b0;
        restart <= 1'b1;
      end else if (went_up_now) begin
        training <= 1'b0;
        up <= 1'b1;
        went_up <= 1'b1;
      end
    end
  end

  // Expected number, dropping state, start handshake and forced-NAK bookkeeping
  always_ff @(posedge clk) begin
    if (rst || restart_now || (running && !listening)) begin
      expected <= 12'd0;
      expected_last <= 12'hFFF;
      dropping <= 1'b0;
      seen <= 1'b0;
      position <= 20'd0;
    end else begin
      if (frame_in && training && crc_good && is_start) begin
        seen <= 1'b1;
      end
      if (accept_now) begin
        expected <= expected + 12'd1;
        expected_last <= expected;
        dropping <= 1'b0;
        position <= position + 20'd1;
      end else if (nak_now) begin
        dropping <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      spent <= '0;
    end else if (at_expected) begin
      spent <= spent | force_hit;
    end
  end

  // Outcome, registered for the replay controller, the transmitter and the checker
  always_ff @(posedge clk) begin
    ack_number <= hold_ack;
    ack_nak <= hold_nak;
    if (rst) begin
      good <= 1'b0;
      accepted <= 1'b0;
      sequenced <= 1'b0;
      ahead <= 1'b0;
      refused_nak <= 1'b0;
      nak_request <= 1'b0;
      ack_valid <= 1'b0;
      crc_error <= 1'b0;
      nak_received <= 1'b0;
    end else begin
      good <= handle;
      accepted <= accept_now;
      sequenced <= is_sequenced;
      ahead <= gap;
      refused_nak <= nak_now;
      nak_request <= nak_now;
      // A start frame acknowledges nothing, so its ack and nak fields are never taken
      ack_valid <= handle && !is_start;
      crc_error <= frame_in && up && !crc_good;
      nak_received <= handle && !is_start && hold_nak;
    end
  end

`ifndef SYNTHESIS
  // The decision is taken three cycles after beat 1 was at the pins
  logic [2:0] first_history;

  // Checks start once the reset has acted, because flops start at random in simulation
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      first_history <= '0;
    end else begin
      first_history <= {first_history[1:0], pin_first};
      if (reset_seen) begin
        a_decision_timing: assert (!decide_valid || first_history[2]);
      end
    end
  end
`endif

endmodule
