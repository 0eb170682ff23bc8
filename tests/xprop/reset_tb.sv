// Four-state reset check on the netlist: no control output unknown once the resets have acted
`timescale 1ns / 1ps

module reset_tb;

  localparam real LINK_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 10.0;

  // Minimum lengths from Dojran-LEX interface, section Resets
  localparam real LINK_RESET_NS = 50.0;
  localparam real APB_RESET_NS = 50.0;

  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic link_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [15:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire iso_ack;
  wire [255:0] phy_tx_data;
  wire phy_tx_sof;
  wire [23:0] scan_out;

  lex_engine dut (
    .clk_link(clk_link),
    .link_rst_n(link_rst_n),
    .phy_tx_data(phy_tx_data),
    .phy_tx_sof(phy_tx_sof),
    .phy_rx_data(256'h0),
    .phy_rx_sof(1'b0),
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
    .pwr_good(1'b1),
    .iso_req(1'b0),
    .iso_ack(iso_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'h0),
    .scan_out(scan_out)
  );

  // pclk starts a third of a cycle late, so the clocks share no edges
  always #(LINK_PERIOD_NS / 2) clk_link = !clk_link;
  initial begin
    #(APB_PERIOD_NS / 3);
    forever #(APB_PERIOD_NS / 2) pclk = !pclk;
  end

  // Control outputs
  localparam int WATCHED = 6;
  bit checking = 0;
  int unknown [WATCHED];
  real first_unknown [WATCHED];
  int not_idle = 0;
  real first_not_idle = -1.0;

  function automatic string watched_name(input int index);
    case (index)
      0: return "pready";
      1: return "pslverr";
      2: return "irq";
      3: return "iso_ack";
      4: return "phy_tx_sof";
      default: return "phy_tx_data";
    endcase
  endfunction

  task automatic sample();
    logic [WATCHED-1:0] known;
    known = {!$isunknown(phy_tx_data), !$isunknown(phy_tx_sof), !$isunknown(iso_ack), !$isunknown(irq),
             !$isunknown(pslverr), !$isunknown(pready)};
    for (int i = 0; i < WATCHED; i++) begin
      if (!known[i]) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown[i]++;
      end
    end

    // CTRL.run is 0 throughout, so the link is down and the pins must show link idle
    if (known[5:4] == 2'b11 && (phy_tx_sof !== 1'b0 || phy_tx_data !== '0)) begin
      if (not_idle == 0) begin
        first_not_idle = $realtime;
      end
      not_idle++;
    end
  endtask

  always @(posedge clk_link or negedge clk_link or posedge pclk) begin
    if (checking) begin
      sample();
    end
  end

  // APB read or write; a transfer that ends with an unknown pready, pslverr or prdata counts
  int apb_errors = 0;
  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    paddr <= address;
    pwrite <= write;
    pwdata <= data;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 200);
    if (pready !== 1'b1) begin
      $display("reset: %s of %h: no pready after %0d cycles (%b)", write ? "write" : "read", address, waits, pready);
      apb_errors++;
    end else if (!write && $isunknown(prdata)) begin
      $display("reset: read of %h returns %h", address, prdata);
      apb_errors++;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  initial begin
    real released;
    int failed;
    for (int i = 0; i < WATCHED; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1.0;
    end

    // Every flop starts unknown; the clocks run before the resets
    #20.0;
    $display("reset: before the resets pready=%b pslverr=%b irq=%b iso_ack=%b phy_tx_sof=%b, phy_tx_data %s",
             pready, pslverr, irq, iso_ack, phy_tx_sof, $isunknown(phy_tx_data) ? "unknown" : "known");
    link_rst_n = 1'b0;
    presetn = 1'b0;
    #(APB_RESET_NS);
    presetn = 1'b1;
    #(LINK_RESET_NS - APB_RESET_NS);
    link_rst_n = 1'b1;
    released = $realtime;
    checking = 1;

    // The sequencer powers VDD_SW up on its own: pwr_good high, iso_req low
    #1000.0;
    apb(0, 16'h0000, 32'h0);
    apb(0, 16'h0008, 32'h0);
    apb(1, 16'h0010, 32'h0000_000F);
    apb(0, 16'h000C, 32'h0);
    apb(1, 16'h1000, 32'h1234_5678);
    apb(1, 16'h1004, 32'h9ABC_DEF0);
    apb(0, 16'h1000, 32'h0);
    apb(0, 16'h002C, 32'h0);
    #200.0;

    failed = apb_errors;
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i] != 0) begin
        $display("reset: %-11s unknown in %0d samples, the first at %0.1f ns (%0.1f ns after the release)",
                 watched_name(i), unknown[i], first_unknown[i], first_unknown[i] - released);
        failed++;
      end else begin
        $display("reset: %-11s known throughout", watched_name(i));
      end
    end
    if (not_idle != 0) begin
      $display("reset: the TX pins leave link idle in %0d samples, the first at %0.1f ns", not_idle, first_not_idle);
      failed++;
    end
    $display("reset: both resets at their minimum length, released at %0.1f ns, checked to %0.1f ns",
             released, $realtime);
    $display("%s", failed == 0 ? "RESET X PASS" : "RESET X FAIL");
    $finish;
  end

endmodule
