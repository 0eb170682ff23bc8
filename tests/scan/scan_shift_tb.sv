// Scan shift through every chain of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int CYCLES = LONGEST + 40;
  localparam int CLAMP_CYCLES = 8;

  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic pwr_good = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [255:0] phy_tx_data;
  wire phy_tx_sof;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire iso_ack;

  lex_engine dut (
    .clk_link(clk_link),
    .link_rst_n(1'b1),
    .phy_tx_data(phy_tx_data),
    .phy_tx_sof(phy_tx_sof),
    .phy_rx_data(256'h0),
    .phy_rx_sof(1'b0),
    .pclk(pclk),
    .presetn(1'b1),
    .paddr(16'h0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'h0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .pwr_good(pwr_good),
    .iso_req(1'b0),
    .iso_ack(iso_ack),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD_NS / 2) clk_link = !clk_link;
  always #(PERIOD_NS / 2) pclk = !pclk;

  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int errors [CHAINS];
  int first_error [CHAINS];
  int clamp_errors [CHAINS];
  logic [31:0] lfsr [CHAINS];

  // The data that a chain of the given length and source would show, compared from the
  // cycle where it is full
  function automatic bit arrives(input int chain, input int source, input int delay, input bit invert);
    for (int k = 0; k + delay < CYCLES; k++) begin
      if (seen[chain][k + delay] !== (sent[source][k] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic explain(input int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay < CYCLES - 16; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (arrives(chain, source, delay, invert != 0)) begin
            if (invert != 0) begin
              $display("scan:   it shows scan_in[%0d] after %0d cycles, inverted", source, delay);
            end else begin
              $display("scan:   it shows scan_in[%0d] after %0d cycles, not inverted", source, delay);
            end
            return;
          end
        end
      end
    end
    $display("scan:   it shows no scan input at any delay");
  endtask

  initial begin
    int failed;
    bit invert;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
      errors[chain] = 0;
      first_error[chain] = -1;
      clamp_errors[chain] = 0;
    end

    // Shift: scan_in changes and scan_out is read on the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_link);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // Every bit sent must come out after exactly the chain's length, inverted once per flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert = chain_length(chain) % 2;
      for (int cycle = chain_length(chain); cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - chain_length(chain)] ^ invert)) begin
          errors[chain]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
      end
    end

    // Supply off in test mode: the clamps close on the VDD_SW chains, the others keep shifting
    pwr_good = 1'b0;
    for (int cycle = 0; cycle < CLAMP_CYCLES; cycle++) begin
      @(negedge clk_link);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_switched(chain) && scan_out[chain] !== 1'b0) begin
          clamp_errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && clamp_errors[chain] == 0) begin
        $display("scan: chain %2d  %-6s  %4d flops  ok", chain, chain_switched(chain) ? "VDD_SW" : "VDD",
                 chain_length(chain));
        continue;
      end
      failed++;
      if (errors[chain] != 0) begin
        $display("scan: chain %2d  %-6s  %4d flops  FAIL: %0d of %0d bits wrong, the first in cycle %0d",
                 chain, chain_switched(chain) ? "VDD_SW" : "VDD", chain_length(chain), errors[chain],
                 CYCLES - chain_length(chain), first_error[chain]);
        explain(chain);
      end
      if (clamp_errors[chain] != 0) begin
        $display("scan: chain %2d  FAIL: scan_out not clamped to 0 with pwr_good low", chain);
      end
    end
    $display("scan: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);
    $display("%s", failed == 0 ? "SCAN SHIFT PASS" : "SCAN SHIFT FAIL");
    $finish;
  end

endmodule
