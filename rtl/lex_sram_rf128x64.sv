// Tag scoreboard bank: fakeregfile_128x64, one read and one write port on one clock
module lex_sram_rf128x64 (
  input  logic clk,
  input  logic re,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic we,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
