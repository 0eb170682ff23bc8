// Chip-side stand-in for the hand-off read-back: lex_engine as a hard macro
module lex_engine_wrapper (
  clk_link, link_rst_n, phy_tx_data, phy_tx_sof, phy_rx_data, phy_rx_sof,
  pclk, presetn, paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr,
  irq, pwr_good, iso_req, iso_ack, scan_en, test_mode, scan_in, scan_out
);
  input clk_link;
  input link_rst_n;
  output [255:0] phy_tx_data;
  output phy_tx_sof;
  input [255:0] phy_rx_data;
  input phy_rx_sof;
  input pclk;
  input presetn;
  input [15:0] paddr;
  input psel;
  input penable;
  input pwrite;
  input [31:0] pwdata;
  output [31:0] prdata;
  output pready;
  output pslverr;
  output irq;
  input pwr_good;
  input iso_req;
  output iso_ack;
  input scan_en;
  input test_mode;
  input [23:0] scan_in;
  output [23:0] scan_out;

  lex_engine u_engine (
    .clk_link(clk_link),
    .link_rst_n(link_rst_n),
    .phy_tx_data(phy_tx_data),
    .phy_tx_sof(phy_tx_sof),
    .phy_rx_data(phy_rx_data),
    .phy_rx_sof(phy_rx_sof),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .pwr_good(pwr_good),
    .iso_req(iso_req),
    .iso_ack(iso_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
