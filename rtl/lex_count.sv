// Saturating 32-bit event counter, cleared at the start of a run
module lex_count #(
  parameter int STEP_WIDTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0] value
);

  logic [32:0] total;

  assign total = {1'b0, value} + 33'(step);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      value <= '0;
    end else if (total[32]) begin
      value <= '1;
    end else begin
      value <= total[31:0];
    end
  end

endmodule
