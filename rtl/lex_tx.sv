// Transmit framer. Every second cycle we decide what the next slot carries (a start frame in
// training, else a replay, a new frame or an idle frame), build it with the PRBS payload or read it
// back from the ring, and hold it in the frame register for its two beats. The CRC is summed over
// the frame with zero acknowledgement fields while beat 0 goes out; the ACK or NAK is stamped into
// beat 0 at the output register and the CRC is corrected for it on beat 1.
module lex_tx
  import lex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic running,
  input  logic stop_req,
  input  logic training,
  input  logic up,
  input  logic seen,
  input  logic restart,

  // Staged request from the sequencer
  input  logic req_valid,
  input  logic [2:0] req_type,
  input  logic [7:0] req_tag,
  input  logic [3:0] req_gen,
  input  logic [3:0] req_thread,
  input  logic [39:0] req_line,
  input  logic [30:0] req_seed,

  // Replay controller; a new frame also takes the staged request
  input  logic [11:0] next_seq,
  input  logic replay_pending,
  input  logic window_full,
  output logic send_new,
  output logic send_replay,
  output logic ring_write,
  output logic [7:0] write_slot,
  output logic [383:0] write_frame,
  input  logic [383:0] read_frame,

  // Receiver state
  input  logic [11:0] expected,
  input  logic [11:0] expected_last,
  input  logic nak_request,

  // Fault injector
  output logic new_frame,
  output logic slot_start,
  input  logic drop,
  output logic beat_second,
  output logic [255:0] beat,
  input  logic [255:0] beat_faulted,

  output logic [255:0] phy_tx_data,
  output logic phy_tx_sof,
  output logic tx_idle,
  output logic drained,
  output logic nak_sent
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_IDLE = 3'd1;
  localparam logic [2:0] KIND_START = 3'd2;
  localparam logic [2:0] KIND_NEW = 3'd3;
  localparam logic [2:0] KIND_REPLAY = 3'd4;

  // Slot phase: 0 for the slot decision, the frame register load and beat 1, 1 for beat 0
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign slot_start = !phase;
  assign beat_second = !phase;

  // Slot decision
  logic quiet;
  logic [2:0] kind;

  assign quiet = stop_req || !running;

  always_comb begin
    kind = KIND_NONE;
    if (!phase && !quiet) begin
      if (training) begin
        kind = KIND_START;
      end else if (up) begin
        if (replay_pending) begin
          kind = KIND_REPLAY;
        end else if (req_valid && !window_full) begin
          kind = KIND_NEW;
        end else begin
          kind = KIND_IDLE;
        end
      end
    end
  end

  assign send_new = kind == KIND_NEW;
  assign send_replay = kind == KIND_REPLAY;

  logic [2:0] decide_kind;
  logic [2:0] decide_type;
  logic [7:0] decide_tag;
  logic [3:0] decide_gen;
  logic [3:0] decide_thread;
  logic [39:0] decide_line;
  logic [30:0] decide_seed;
  logic [11:0] decide_seq;
  logic decide_seen;

  always_ff @(posedge clk) begin
    decide_type <= req_type;
    decide_tag <= req_tag;
    decide_gen <= req_gen;
    decide_thread <= req_thread;
    decide_line <= req_line;
    decide_seed <= req_seed;
    decide_seq <= next_seq;
    decide_seen <= seen;
    if (rst) begin
      decide_kind <= KIND_NONE;
    end else begin
      decide_kind <= kind;
    end
  end

  assign new_frame = decide_kind == KIND_NEW;

  // Frame build: header and PRBS payload of a new frame, or the header of a start frame
  logic [255:0] prbs_payload;
  logic [2:0] build_kind;
  logic [7:0] build_slot;
  logic [127:0] build_header;
  logic [255:0] build_payload;

  lex_prbs u_prbs (
    .seed(decide_seed),
    .payload(prbs_payload)
  );

  always_ff @(posedge clk) begin
    build_slot <= decide_seq[7:0];
    if (decide_kind == KIND_NEW) begin
      build_header <= {1'b0, decide_seed, 2'b0, decide_line, 6'b0, decide_thread, decide_gen, decide_tag,
                       12'd0, decide_seq, 5'd0, decide_type};
    end else if (decide_kind == KIND_START) begin
      build_header <= {96'd0, 12'hFFF, 12'd0, 3'd0, decide_seen, 1'b0, TYPE_START};
    end else begin
      build_header <= {125'd0, TYPE_IDLE};
    end
    if (decide_kind == KIND_NEW && decide_type inside {TYPE_WR_REQ, TYPE_RD_CPL}) begin
      build_payload <= prbs_payload;
    end else begin
      build_payload <= '0;
    end
    if (rst) begin
      build_kind <= KIND_NONE;
    end else begin
      build_kind <= decide_kind;
    end
  end

  // New frames go into the ring as built, whether or not the fault injector drops them
  assign ring_write = build_kind == KIND_NEW;
  assign write_slot = build_slot;
  assign write_frame = {build_payload, build_header};

  // Frame register, loaded once per slot
  logic frame_valid;
  logic frame_stamp;
  logic [383:0] frame;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      if (build_kind == KIND_REPLAY) begin
        frame <= read_frame;
      end else if (build_kind == KIND_NEW && drop) begin
        frame <= '0;
      end else begin
        frame <= {build_payload, build_header};
      end
    end
    if (rst) begin
      frame_valid <= 1'b0;
      frame_stamp <= 1'b0;
    end else if (slot_start) begin
      frame_valid <= build_kind != KIND_NONE;
      frame_stamp <= build_kind inside {KIND_IDLE, KIND_NEW, KIND_REPLAY};
    end
  end

  // CRC partial sums with the acknowledgement fields zero
  logic [31:0] crc_low;
  logic [31:0] crc_high;
  logic [31:0] sum_low;
  logic [31:0] sum_high;

  lex_crc_sum #(
    .FIRST(0),
    .WIDTH(256)
  ) u_crc_low (
    .data(frame[255:0]),
    .sum(crc_low)
  );

  lex_crc_sum #(
    .FIRST(256),
    .WIDTH(224),
    .AFFINE(1'b1)
  ) u_crc_high (
    .data({96'd0, frame[383:256]}),
    .sum(crc_high)
  );

  always_ff @(posedge clk) begin
    sum_low <= crc_low;
    sum_high <= crc_high;
  end

  // Acknowledgement register
  logic nak_pending;
  logic [11:0] ack_expected;
  logic [11:0] ack_last;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      nak_pending <= 1'b0;
      ack_expected <= 12'd0;
      ack_last <= 12'hFFF;
    end else begin
      ack_expected <= expected;
      ack_last <= expected_last;
      if (nak_request) begin
        nak_pending <= 1'b1;
      end else if (nak_sent) begin
        nak_pending <= 1'b0;
      end
    end
  end

  // Stamp beat 0, then correct the CRC of beat 1 for the stamped fields
  logic stamp;
  logic [11:0] ack_field;
  logic [12:0] stamped;
  logic [31:0] correction;
  logic [31:0] crc;

  assign stamp = phase && frame_valid && frame_stamp;
  assign ack_field = nak_pending ? ack_expected : ack_last;
  assign nak_sent = stamp && nak_pending;

  always_ff @(posedge clk) begin
    if (stamp) begin
      stamped <= {ack_field, nak_pending};
    end else if (phase) begin
      stamped <= '0;
    end
  end

  lex_crc_sum #(
    .FIRST(0),
    .WIDTH(32)
  ) u_crc_ack (
    .data({stamped[12:1], 16'd0, stamped[0], 3'd0}),
    .sum(correction)
  );

  assign crc = sum_low ^ sum_high ^ correction;

  always_comb begin
    if (phase) begin
      beat = frame[255:0];
      if (stamp) begin
        beat[31:20] = ack_field;
        beat[3] = nak_pending;
      end
    end else begin
      beat = {crc, 96'd0, frame[383:256]};
    end
  end

  // Output register in lane order
  logic [255:0] lane_beat;
  logic load;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign lane_beat[32*lane+8*slot +: 8] = beat_faulted[8*(8*slot+lane) +: 8];
    end
  end

  assign load = phase ? frame_valid : phy_tx_sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      phy_tx_data <= '0;
      phy_tx_sof <= 1'b0;
    end else begin
      phy_tx_data <= load ? lane_beat : '0;
      phy_tx_sof <= phase && frame_valid;
    end
  end

  // Link idle at a frame boundary, with nothing more to come
  logic empty;

  assign empty = decide_kind == KIND_NONE && build_kind == KIND_NONE && !(phase && frame_valid) && !phy_tx_sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_idle <= 1'b0;
      drained <= 1'b0;
    end else begin
      tx_idle <= quiet && empty;
      drained <= empty;
    end
  end

`ifndef SYNTHESIS
  // A NAK request comes four cycles after beat 1 of its frame was at the pins, so it must be in
  // the output register within seven more cycles to reach the pins within twelve. It normally
  // waits at most one cycle for a beat 0, three when the link has just come up.
  logic [3:0] nak_age;

  // Checks start once the reset has acted, because flops start at random in simulation
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (rst || nak_request) begin
      nak_age <= '0;
    end else if (nak_age != 4'd15) begin
      nak_age <= nak_age + 4'd1;
    end
    if (reset_seen && !rst && up && !quiet) begin
      a_nak_latency: assert (!nak_pending || nak_age < 4'd7);
    end
  end
`endif

endmodule
