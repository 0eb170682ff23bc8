// Workload activity of the engine for the IR estimate, from the RTL bench
`timescale 1ns/1ps

// The dump starts at the power window and the run ends with it, so the
// toggle counts in the SAIF cover the window alone
module lex_ir_window;
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("ir_from_ns=%f", from_ns) && $value$plusargs("ir_to_ns=%f", to_ns) &&
        $value$plusargs("ir_saif=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, lex_tb.dut);
      #(to_ns - from_ns);
      $finish;
    end
  end
endmodule

bind lex_tb lex_ir_window ir_window ();

// Kit cells that the RTL instantiates
// The kit's own models rely on timing-check delayed signals, which a
// cycle simulation leaves undriven.
module AND2x2_ASAP7_75t_R (
  output wire Y,
  input wire A,
  input wire B
);
  assign Y = A & B;
endmodule

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input wire ENA,
  input wire SE,
  input wire CLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
