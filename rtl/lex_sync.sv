// Two-flop synchronizer for a level that changes slowly against the destination clock
module lex_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_last;

  // Asynchronous reset: the stages are off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= RESET_VALUE;
      sync_last <= RESET_VALUE;
    end else begin
      sync_first <= d;
      sync_last <= sync_first;
    end
  end

  assign q = sync_last;

endmodule
