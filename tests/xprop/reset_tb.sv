// Four-state reset check on the netlist: no control output unknown once the resets have acted,
// after both resets from an unknown start and after each reset alone
`timescale 1ns / 1ps

module reset_tb;

  localparam real LINK_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 10.0;

  // Minimum lengths from Dojran-LEX interface, section Resets
  localparam real LINK_RESET_NS = 50.0;
  localparam real APB_RESET_NS = 50.0;

  // Registers
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_REPLAY_TIMEOUT = 16'h001C;
  localparam logic [15:0] A_LOG_PTR = 16'h002C;
  localparam logic [15:0] A_BANK0 = 16'h1000;
  localparam int S_DOMAIN_ON = 2;
  localparam logic [2:0] T_START = 3'd5;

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
  bit idle_expected = 1;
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

    // While CTRL.run is 0 or the link side is in reset the pins must show link idle
    if (idle_expected && known[5:4] == 2'b11 && (phy_tx_sof !== 1'b0 || phy_tx_data !== '0)) begin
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
  logic [31:0] read_data;
  logic read_error;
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
    end else if ($isunknown(pslverr)) begin
      $display("reset: %s of %h ends with pslverr %b", write ? "write" : "read", address, pslverr);
      apb_errors++;
    end
    read_data = prdata;
    read_error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  // Behaviour that the specification gives for each reset alone
  int expect_errors = 0;
  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    apb(0, address, 32'h0);
    if ((read_data & mask) !== value) begin
      $display("reset: %s: read of %h returns %h, expected %h under mask %h", what, address, read_data, value, mask);
      expect_errors++;
    end
  endtask

  task automatic wait_start_frame(input real timeout_ns, input string what);
    real deadline = $realtime + timeout_ns;
    do begin
      @(negedge clk_link);
    end while (!(phy_tx_sof === 1'b1 && phy_tx_data[2:0] === T_START) && $realtime < deadline);
    if (!(phy_tx_sof === 1'b1 && phy_tx_data[2:0] === T_START)) begin
      $display("reset: %s: no start frame within %0.0f ns", what, timeout_ns);
      expect_errors++;
    end
  endtask

  task automatic wait_domain_on(input real timeout_ns, input string what);
    real deadline = $realtime + timeout_ns;
    do begin
      apb(0, A_STATUS, 32'h0);
    end while (read_data[S_DOMAIN_ON] !== 1'b1 && $realtime < deadline);
    if (read_data[S_DOMAIN_ON] !== 1'b1) begin
      $display("reset: %s: STATUS %h, the domain is not on after %0.0f ns", what, read_data, timeout_ns);
      expect_errors++;
    end
  endtask

  // The engine trains against a silent partner, so it sends start frames until it is stopped
  task automatic start_training();
    apb(1, A_IRQ_ENABLE, 32'h0000_0005);
    idle_expected = 0;
    apb(1, A_CTRL, 32'h0000_0001);
    wait_start_frame(3000.0, "training");
  endtask

  bit acked = 0;
  always @(posedge iso_ack) begin
    acked = 1;
  end

  initial begin
    real released;
    real alone;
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
    apb(0, A_ID, 32'h0);
    apb(0, A_STATUS, 32'h0);
    apb(1, A_IRQ_ENABLE, 32'h0000_000F);
    apb(0, A_IRQ_STATUS, 32'h0);
    apb(1, A_BANK0, 32'h1234_5678);
    apb(1, A_BANK0 + 16'h4, 32'h9ABC_DEF0);
    apb(0, A_BANK0, 32'h0);
    apb(0, A_LOG_PTR, 32'h0);
    #200.0;
    $display("reset: both resets at their minimum length, released at %0.1f ns", released);

    // presetn alone, cutting a start frame: the registers take their reset values and the
    // sequencer power-cycles the engine, which comes back with CTRL.run 0 and the pins idle
    start_training();
    acked = 0;
    presetn = 1'b0;
    alone = $realtime;
    #(APB_RESET_NS);
    presetn = 1'b1;
    idle_expected = 1;
    expect_read(A_CTRL, 32'hFFFF_FFFF, 32'h0, "presetn alone");
    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "presetn alone");
    expect_read(A_REPLAY_TIMEOUT, 32'hFFFF_FFFF, 32'd1024, "presetn alone");
    wait_domain_on(3000.0, "presetn alone");
    if (!acked || iso_ack !== 1'b0) begin
      $display("reset: presetn alone: iso_ack %s, now %b", acked ? "rose" : "never rose", iso_ack);
      expect_errors++;
    end
    $display("reset: presetn alone at %0.1f ns, the domain on again at %0.1f ns", alone, $realtime);

    // link_rst_n alone, cutting a start frame: the registers keep their values, LOG_PTR returns
    // to 0, the pins go to link idle, and a new run starts with training after the release
    start_training();
    link_rst_n = 1'b0;
    alone = $realtime;
    repeat (2) @(negedge clk_link);
    idle_expected = 1;
    #(LINK_RESET_NS - 2.0);
    link_rst_n = 1'b1;
    expect_read(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0005, "link_rst_n alone");
    expect_read(A_CTRL, 32'h0000_0001, 32'h1, "link_rst_n alone");
    idle_expected = 0;
    wait_start_frame(3000.0, "link_rst_n alone");
    expect_read(A_LOG_PTR, 32'hFFFF_FFFF, 32'h0, "link_rst_n alone");
    $display("reset: link_rst_n alone at %0.1f ns, training again at %0.1f ns", alone, $realtime);
    apb(1, A_CTRL, 32'h0000_0000);
    #200.0;

    failed = apb_errors + expect_errors;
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
    $display("reset: %0d APB transfers and %0d expected values wrong, checked to %0.1f ns", apb_errors,
             expect_errors, $realtime);
    $display("%s", failed == 0 ? "RESET X PASS" : "RESET X FAIL");
    $finish;
  end

endmodule
