// CRC-32 of the link frame, contribution of one slice of the 480 covered bits
module lex_crc_sum #(
  parameter int FIRST = 0,
  parameter int WIDTH = 256,
  parameter bit AFFINE = 1'b0
) (
  input  logic [WIDTH-1:0] data,
  output logic [31:0] sum
);

  localparam int COVERED = 480;
  localparam logic [31:0] POLY = 32'h04C11DB7;

  // One serial step of the register with a zero data bit
  function automatic logic [31:0] advance(input logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? POLY : 32'h0);
  endfunction

  // Frame bit j changes the final register by POLY advanced over the 479 - j later bits
  function automatic logic [WIDTH-1:0] row_mask(input logic [4:0] k);
    logic [31:0] column;
    logic [WIDTH-1:0] mask;
    column = POLY;
    mask = '0;
    for (int j = COVERED - 1; j >= 0; j--) begin
      if (j >= FIRST && j < FIRST + WIDTH) begin
        mask[j-FIRST] = column[k];
      end
      column = advance(column);
    end
    return mask;
  endfunction

  // Preset of all ones carried over the frame, then the final inversion
  function automatic logic [31:0] affine_term();
    logic [31:0] state;
    state = '1;
    for (int j = 0; j < COVERED; j++) begin
      state = advance(state);
    end
    return ~state;
  endfunction

  localparam logic [31:0] CONSTANT = AFFINE ? affine_term() : 32'h0;

  for (genvar k = 0; k < 32; k++) begin : g_bit
    localparam logic [WIDTH-1:0] MASK = row_mask(k);
    assign sum[k] = ^(data & MASK) ^ CONSTANT[k];
  end

endmodule
