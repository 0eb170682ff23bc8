// Lowest free tag: sixteen 16-bit groups searched side by side, then the first group with a free
// tag. The priority encoders are built from 4-bit ones so that the depth stays logarithmic.
module lex_tag_find (
  input  logic [255:0] busy,
  output logic found,
  output logic [7:0] tag
);

  // Index of the lowest set bit of four, 3 when none of the lower three is set
  function automatic logic [1:0] first_of_four(input logic [2:0] bits);
    return {!(bits[0] || bits[1]), !bits[0] && (bits[1] || !bits[2])};
  endfunction

  function automatic logic [3:0] first_of_sixteen(input logic [15:0] bits);
    logic [2:0] any;
    logic [3:0][1:0] low;
    logic [1:0] high;
    for (int q = 0; q < 4; q++) begin
      low[q] = first_of_four(bits[4*q +: 3]);
    end
    for (int q = 0; q < 3; q++) begin
      any[q] = |bits[4*q +: 4];
    end
    high = first_of_four(any);
    return {high, low[high]};
  endfunction

  logic [255:0] free;
  logic [15:0] group_free;
  logic [15:0][3:0] group_index;
  logic [3:0] group;

  assign free = ~busy;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_free[g] = |free[16*g +: 16];
    assign group_index[g] = first_of_sixteen(free[16*g +: 16]);
  end

  assign found = |group_free;
  assign group = first_of_sixteen(group_free);
  assign tag = {group, group_index[group]};

endmodule
