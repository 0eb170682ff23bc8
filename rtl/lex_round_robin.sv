// Round-robin pick among requesters, starting after the last one served
module lex_round_robin #(
  parameter int COUNT = 8,
  localparam int INDEX_WIDTH = $clog2(COUNT)
) (
  input  logic clk,
  input  logic rst,
  input  logic [COUNT-1:0] request,
  input  logic advance,
  output logic any,
  output logic [INDEX_WIDTH-1:0] pick
);

  logic [INDEX_WIDTH-1:0] last;
  logic [COUNT-1:0] above;
  logic [COUNT-1:0] upper;

  function automatic logic [INDEX_WIDTH-1:0] first_one(input logic [COUNT-1:0] word);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int i = COUNT - 1; i >= 0; i--) begin
      if (word[i]) begin
        index = INDEX_WIDTH'(i);
      end
    end
    return index;
  endfunction

  assign above[0] = 1'b0;

  for (genvar i = 1; i < COUNT; i++) begin : g_above
    assign above[i] = INDEX_WIDTH'(i) > last;
  end

  assign upper = request & above;
  assign any = |request;
  assign pick = |upper ? first_one(upper) : first_one(request);

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= INDEX_WIDTH'(COUNT - 1);
    end else if (advance) begin
      last <= pick;
    end
  end

endmodule
