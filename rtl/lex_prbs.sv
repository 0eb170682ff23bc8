// PRBS-31 payload: 256 steps of x^31 + x^28 + 1 from a seed, as one XOR matrix
module lex_prbs (
  input  logic [30:0] seed,
  output logic [255:0] payload
);

  // Seed bits that make up the output of step i
  function automatic logic [30:0] tap_mask(input int i);
    logic [30:0][30:0] state;
    logic [30:0] feedback;
    for (int k = 0; k < 31; k++) begin
      state[k] = 31'(1) << k;
    end
    for (int step = 0; step < i; step++) begin
      feedback = state[30] ^ state[27];
      for (int k = 30; k > 0; k--) begin
        state[k] = state[k-1];
      end
      state[0] = feedback;
    end
    return state[30];
  endfunction

  for (genvar i = 0; i < 256; i++) begin : g_bit
    localparam logic [30:0] MASK = tap_mask(i);
    assign payload[i] = ^(seed & MASK);
  end

endmodule
