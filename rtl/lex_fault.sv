// Fault injector. First sendings are numbered from the link coming up; a table hit or the period
// picks a bit to invert or a drop. The drop reaches the framer before the frame register, so the
// slot carries an idle frame with its own CRC, while the inversion is applied to the outgoing beat
// after the CRC so that the partner sees a CRC error.
module lex_fault
  import lex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run_start,
  input  logic went_up,
  input  fault_entry_t [FAULT_ENTRIES-1:0] fault,
  input  logic [15:0] fault_period,
  input  logic [8:0] fault_bit,
  input  logic fault_drop,

  input  logic new_frame,
  input  logic slot_start,
  output logic drop,

  input  logic beat_second,
  input  logic [255:0] beat_in,
  output logic [255:0] beat_out
);

  logic [19:0] number;
  logic [15:0] period_count;
  logic [15:0] period_last;
  logic [FAULT_ENTRIES-1:0] spent;
  logic [FAULT_ENTRIES-1:0] hit;
  logic period_hit;
  logic chosen_drop;
  logic [8:0] chosen_bit;

  for (genvar i = 0; i < FAULT_ENTRIES; i++) begin : g_entry
    assign hit[i] = fault[i].valid && !spent[i] && fault[i].frame == number;
  end

  assign period_hit = fault_period != 16'd0 && period_count == period_last;

  // Lowest table entry first, then the period
  always_comb begin
    chosen_drop = fault_drop;
    chosen_bit = fault_bit;
    for (int i = FAULT_ENTRIES - 1; i >= 0; i--) begin
      if (hit[i]) begin
        chosen_drop = fault[i].drop;
        chosen_bit = fault[i].bit_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    period_last <= fault_period - 16'd1;
    if (rst || went_up) begin
      number <= '0;
      period_count <= '0;
    end else if (new_frame) begin
      number <= number + 20'd1;
      period_count <= period_hit ? 16'd0 : period_count + 16'd1;
    end
    if (rst || run_start) begin
      spent <= '0;
    end else if (new_frame) begin
      spent <= spent | hit;
    end
  end

  // Action for the frame decided two cycles ago, then held for its two beats
  logic act_drop;
  logic act_flip;
  logic [8:0] act_bit;
  logic beat_flip;
  logic [8:0] beat_bit;

  always_ff @(posedge clk) begin
    act_bit <= chosen_bit;
    if (rst) begin
      act_drop <= 1'b0;
      act_flip <= 1'b0;
    end else begin
      act_drop <= new_frame && (|hit || period_hit) && chosen_drop;
      act_flip <= new_frame && (|hit || period_hit) && !chosen_drop;
    end
    if (rst) begin
      beat_flip <= 1'b0;
    end else if (slot_start) begin
      beat_flip <= act_flip;
    end
    if (slot_start) begin
      beat_bit <= act_bit;
    end
  end

  assign drop = act_drop;

  // Inversion of one beat bit
  logic [255:0] flip_mask;

  assign flip_mask = (beat_flip && beat_bit[8] == beat_second) ? 256'(1) << beat_bit[7:0] : '0;
  assign beat_out = beat_in ^ flip_mask;

endmodule
