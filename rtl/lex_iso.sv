// VDD_SW output clamps: the transmit lanes in the south strip, the rest on the always-on column
module lex_iso
  import lex_pkg::*;
(
  input  logic clamp_open,

  input  logic [255:0] core_phy_tx_data,
  input  logic core_phy_tx_sof,
  output logic [255:0] phy_tx_data,
  output logic phy_tx_sof,

  input  logic core_tx_idle,
  input  logic core_scr_req,
  input  logic [7:0] core_scr_addr,
  input  logic core_log_valid,
  input  logic [63:0] core_log_record,
  input  logic core_snap_ack,
  input  logic [COUNTERS-1:0][31:0] core_counters,
  input  logic core_link_up,
  input  logic core_done,
  output logic tx_idle,
  output logic scr_req,
  output logic [7:0] scr_addr,
  output logic log_valid,
  output logic [63:0] log_record,
  output logic snap_ack,
  output logic [COUNTERS-1:0][31:0] counters,
  output logic link_up,
  output logic done
);

  localparam int AO_WIDTH = 1 + 1 + 8 + 1 + 64 + 1 + (COUNTERS * 32) + 1 + 1;

  lex_clamp #(
    .WIDTH(257)
  ) u_clamp_tx (
    .d({core_phy_tx_sof, core_phy_tx_data}),
    .open(clamp_open),
    .q({phy_tx_sof, phy_tx_data})
  );

  lex_clamp #(
    .WIDTH(AO_WIDTH)
  ) u_clamp_ao (
    .d({core_tx_idle, core_scr_req, core_scr_addr, core_log_valid, core_log_record, core_snap_ack,
        core_counters, core_link_up, core_done}),
    .open(clamp_open),
    .q({tx_idle, scr_req, scr_addr, log_valid, log_record, snap_ack, counters, link_up, done})
  );

endmodule
