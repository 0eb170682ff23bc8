// Reset synchronizer: asynchronous assertion, synchronous release, then two plain
// flops so that synchronous-reset logic sees both edges of the reset on a clock edge
module lex_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic arst_n,
  output logic srst
);

  logic hold_first;
  logic hold_last;
  logic stage_a;
  logic stage_b;

  // The stages hold the reset as a 1 and are set by the pin. From a random start arst_n
  // can be low before the pin falls, and then shows no falling edge, so a flop that must
  // act with the clock stopped takes its set from the pin itself.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      hold_first <= 1'b1;
      hold_last <= 1'b1;
    end else begin
      hold_first <= 1'b0;
      hold_last <= hold_first;
    end
  end

  // No reset here: the reset reaches these flops only through the clocked path
  always_ff @(posedge clk) begin
    stage_a <= hold_last;
    stage_b <= stage_a;
  end

  // Test mode hands the pin straight through
  assign arst_n = test_mode ? rst_n_in : !hold_last;
  assign srst = test_mode ? !rst_n_in : stage_b;

endmodule
