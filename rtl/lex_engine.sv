// Dojran-LEX link engine: always-on registers, memory port and power sequencer around the
// switched engine
module lex_engine
  import lex_pkg::*;
(
  input  logic clk_link,
  input  logic link_rst_n,
  output logic [255:0] phy_tx_data,
  output logic phy_tx_sof,
  input  logic [255:0] phy_rx_data,
  input  logic phy_rx_sof,
  input  logic pclk,
  input  logic presetn,
  input  logic [15:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  // pwr_good sets the forced clamp flop directly and also passes a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic pwr_good,
  /* verilator lint_on SYNCASYNCNET */
  input  logic iso_req,
  output logic iso_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan ports are stitched into the netlist after synthesis
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic link_arst_n;
  logic link_srst;
  logic apb_arst_n;
  logic apb_srst;

  // Power control
  logic clamp_open;
  logic core_clock;
  logic core_clock_en;
  logic sw_reset;
  logic stop_req;
  logic eng_allow;
  logic forced_link;
  logic link_reset;
  logic link_activity;
  logic domain_on;
  logic forced_event;

  // Engine outputs before the clamps
  logic [255:0] core_phy_tx_data;
  logic core_phy_tx_sof;
  logic core_tx_idle;
  logic core_scr_req;
  logic [7:0] core_scr_addr;
  logic core_log_valid;
  logic [63:0] core_log_record;
  logic core_snap_ack;
  logic [COUNTERS-1:0][31:0] core_counters;
  logic core_link_up;
  logic core_done;

  // Engine outputs after the clamps
  logic tx_idle;
  logic scr_req;
  logic [7:0] scr_addr;
  logic log_valid;
  logic [63:0] log_record;
  logic snap_ack;
  logic [COUNTERS-1:0][31:0] counters;
  logic link_up;
  logic done;

  // Engine inputs from the always-on side
  logic run;
  cfg_t cfg;
  logic snap_req;
  logic [63:0] scr_rdata;
  logic scr_rvalid;

  // Window and log handshakes
  logic win_req;
  logic [1:0] win_target;
  logic [7:0] win_word;
  logic win_half;
  logic win_write;
  logic [63:0] win_wdata;
  logic win_ack;
  logic [31:0] win_rdata;
  logic log_clear_req;
  logic log_clear_ack;
  logic log_event;
  logic log_event_ack;

  lex_rst_sync u_link_rst (
    .clk(clk_link),
    .rst_n_in(link_rst_n),
    .test_mode(test_mode),
    .arst_n(link_arst_n),
    .srst(link_srst)
  );

  lex_rst_sync u_apb_rst (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .arst_n(apb_arst_n),
    .srst(apb_srst)
  );

  lex_icg u_core_icg (
    .clk(clk_link),
    .enable(core_clock_en),
    .test_mode(test_mode),
    .gclk(core_clock)
  );

  lex_core u_core (
    .clk_link(core_clock),
    .sw_reset(sw_reset),
    .test_mode(test_mode),
    .phy_rx_data(phy_rx_data),
    .phy_rx_sof(phy_rx_sof),
    .run(run),
    .cfg(cfg),
    .stop_req(stop_req),
    .tx_idle(core_tx_idle),
    .phy_tx_data(core_phy_tx_data),
    .phy_tx_sof(core_phy_tx_sof),
    .scr_req(core_scr_req),
    .scr_addr(core_scr_addr),
    .scr_rdata(scr_rdata),
    .scr_rvalid(scr_rvalid),
    .log_valid(core_log_valid),
    .log_record(core_log_record),
    .snap_req(snap_req),
    .snap_ack(core_snap_ack),
    .counters(core_counters),
    .link_up(core_link_up),
    .done(core_done)
  );

  lex_iso u_iso (
    .clamp_open(clamp_open),
    .core_phy_tx_data(core_phy_tx_data),
    .core_phy_tx_sof(core_phy_tx_sof),
    .phy_tx_data(phy_tx_data),
    .phy_tx_sof(phy_tx_sof),
    .core_tx_idle(core_tx_idle),
    .core_scr_req(core_scr_req),
    .core_scr_addr(core_scr_addr),
    .core_log_valid(core_log_valid),
    .core_log_record(core_log_record),
    .core_snap_ack(core_snap_ack),
    .core_counters(core_counters),
    .core_link_up(core_link_up),
    .core_done(core_done),
    .tx_idle(tx_idle),
    .scr_req(scr_req),
    .scr_addr(scr_addr),
    .log_valid(log_valid),
    .log_record(log_record),
    .snap_ack(snap_ack),
    .counters(counters),
    .link_up(link_up),
    .done(done)
  );

  lex_pwr u_pwr (
    .pclk(pclk),
    .apb_arst_n(apb_arst_n),
    .apb_srst(apb_srst),
    .pwr_good(pwr_good),
    .iso_req(iso_req),
    .iso_ack(iso_ack),
    .domain_on(domain_on),
    .forced_event(forced_event),
    .clk_link(clk_link),
    .link_rst_n(link_rst_n),
    .link_arst_n(link_arst_n),
    .link_srst(link_srst),
    .tx_idle(tx_idle),
    .stop_req(stop_req),
    .eng_allow(eng_allow),
    .core_clock_en(core_clock_en),
    .sw_reset(sw_reset),
    .forced_link(forced_link),
    .link_reset(link_reset),
    .link_activity(link_activity),
    .test_mode(test_mode),
    .clamp_open(clamp_open)
  );

  lex_csr u_csr (
    .pclk(pclk),
    .apb_arst_n(apb_arst_n),
    .apb_srst(apb_srst),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .run(run),
    .cfg(cfg),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .counters(counters),
    .link_up(link_up),
    .done(done),
    .domain_on(domain_on),
    .forced_event(forced_event),
    .link_reset(link_reset),
    .link_activity(link_activity),
    .win_req(win_req),
    .win_target(win_target),
    .win_word(win_word),
    .win_half(win_half),
    .win_write(win_write),
    .win_wdata(win_wdata),
    .win_ack(win_ack),
    .win_rdata(win_rdata),
    .log_clear_req(log_clear_req),
    .log_clear_ack(log_clear_ack),
    .log_event(log_event),
    .log_event_ack(log_event_ack)
  );

  lex_aomem u_aomem (
    .clk_link(clk_link),
    .link_arst_n(link_arst_n),
    .link_srst(link_srst),
    .scr_req(scr_req),
    .scr_addr(scr_addr),
    .scr_rdata(scr_rdata),
    .scr_rvalid(scr_rvalid),
    .log_valid(log_valid),
    .log_record(log_record),
    .eng_allow(eng_allow),
    .bank(cfg.bank),
    .forced_link(forced_link),
    .win_req(win_req),
    .win_target(win_target),
    .win_word(win_word),
    .win_half(win_half),
    .win_write(win_write),
    .win_wdata(win_wdata),
    .win_ack(win_ack),
    .win_rdata(win_rdata),
    .log_clear_req(log_clear_req),
    .log_clear_ack(log_clear_ack),
    .log_event(log_event),
    .log_event_ack(log_event_ack)
  );

  assign scan_out = '0;

endmodule
