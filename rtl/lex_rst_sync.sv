// Reset synchronizer: asynchronous assertion, synchronous release, then two plain
// flops so that synchronous-reset logic sees both edges of the reset on a clock edge
module lex_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic arst_n,
  output logic srst
);

  logic sync_first;
  logic sync_last;
  logic stage_a;
  logic stage_b;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_first <= 1'b0;
      sync_last <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_last <= sync_first;
    end
  end

  // No reset here: the reset reaches these flops only through the clocked path
  always_ff @(posedge clk) begin
    stage_a <= !sync_last;
    stage_b <= stage_a;
  end

  // Test mode hands the pin straight through
  assign arst_n = test_mode ? rst_n_in : sync_last;
  assign srst = test_mode ? !rst_n_in : stage_b;

endmodule
