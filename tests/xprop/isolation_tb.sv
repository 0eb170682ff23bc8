// Four-state isolation check on the netlist, through an ordered and a sudden power-down
`timescale 1ns / 1ps

module isolation_tb;

  `include "domain.svh"

  localparam real LINK_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 50.0;
  localparam real OFF_NS = 400.0;

  // Registers and STATUS bits
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_THREAD_EN = 16'h0014;
  localparam logic [15:0] A_SEED = 16'h0018;
  localparam logic [15:0] A_CNT_SNAP = 16'h0028;
  localparam logic [15:0] A_LOG_PTR = 16'h002C;
  localparam logic [15:0] A_THREAD_START = 16'h0080;
  localparam logic [15:0] A_BANK0 = 16'h1000;
  localparam logic [15:0] A_LOG = 16'h2000;
  localparam int S_LINK_UP = 0;
  localparam int S_DOMAIN_ON = 2;

  // Frame types
  localparam logic [2:0] T_START = 3'd5;

  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic link_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic pwr_good = 1'b1;
  logic iso_req = 1'b0;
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

  // TX looped back to RX: the engine trains with itself, and its requests come back as
  // requests, which host role logs as errors
  lex_engine dut (
    .clk_link(clk_link),
    .link_rst_n(link_rst_n),
    .phy_tx_data(phy_tx_data),
    .phy_tx_sof(phy_tx_sof),
    .phy_rx_data(phy_tx_data),
    .phy_rx_sof(phy_tx_sof),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'h0),
    .scan_out(scan_out)
  );

  always #(LINK_PERIOD_NS / 2) clk_link = !clk_link;
  initial begin
    #(APB_PERIOD_NS / 3);
    forever #(APB_PERIOD_NS / 2) pclk = !pclk;
  end

  int failures = 0;
  string phase = "power-up";

  task automatic fail(input string text);
    $display("isolation: %0.1f ns, %s: FAIL: %s", $realtime, phase, text);
    failures++;
  endtask

  // Unknowns in always-on state and at the outputs. Bits that are still unknown when the
  // watch starts (data registers that nothing has written yet) are listed and left out.
  bit watching = 0;
  logic [WATCHED-1:0] state_exempt;
  logic [OUTPUTS-1:0] output_exempt;
  int state_reports = 0;
  int output_reports = 0;
  int memory_reports = 0;

  task automatic start_watch();
    state_exempt = '0;
    output_exempt = '0;
    for (int i = 0; i < WATCHED; i++) begin
      if ($isunknown(always_on_state[i])) begin
        state_exempt[i] = 1'b1;
        $display("isolation: %s is still unknown when the watch starts, left out", watched_name(i));
      end
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(block_outputs[i])) begin
        output_exempt[i] = 1'b1;
        $display("isolation: output %s is still unknown when the watch starts, left out", output_name(i));
      end
    end
    watching = 1;
  endtask

  always @(negedge clk_link) begin
    if (watching) begin
      string memory;
      if ($isunknown(always_on_state & ~state_exempt)) begin
        for (int i = 0; i < WATCHED; i++) begin
          if (!state_exempt[i] && $isunknown(always_on_state[i])) begin
            if (state_reports < 20) begin
              fail($sformatf("always-on flop %s unknown", watched_name(i)));
            end
            state_reports++;
            state_exempt[i] = 1'b1;
          end
        end
      end
      if ($isunknown(block_outputs & ~output_exempt)) begin
        for (int i = 0; i < OUTPUTS; i++) begin
          if (!output_exempt[i] && $isunknown(block_outputs[i])) begin
            if (output_reports < 20) begin
              fail($sformatf("output %s unknown", output_name(i)));
            end
            output_reports++;
            output_exempt[i] = 1'b1;
          end
        end
      end
      memory = memory_unknown();
      if (memory != "" && memory_reports < 20) begin
        fail($sformatf("unknown at %s", memory));
        memory_reports++;
      end
    end
  end

  // TX monitor. In an ordered power-down no frame may be cut: a beat 0 is always followed by
  // a beat 1, which carries a CRC and so is never all zero. The clamps hold link idle from the
  // moment they must be closed (iso_ack, or pwr_good falling) until the domain is on again.
  bit ordered = 0;
  bit idle_required = 0;
  bit after_beat0 = 0;
  int frames [8];
  int frames_total = 0;
  int idle_reports = 0;
  always @(negedge clk_link) begin
    if (idle_required && (phy_tx_sof !== 1'b0 || phy_tx_data !== '0) && idle_reports < 5) begin
      fail($sformatf("TX shows %b %h instead of link idle", phy_tx_sof, phy_tx_data));
      idle_reports++;
    end
    if (phy_tx_sof === 1'b1) begin
      if (after_beat0 && ordered) begin
        fail("beat 0 followed by another beat 0");
      end
      frames[phy_tx_data[2:0]]++;
      frames_total++;
      after_beat0 = 1;
    end else begin
      if (after_beat0 && ordered && phy_tx_data === '0) begin
        fail("beat 0 followed by link idle: a partial frame");
      end
      after_beat0 = 0;
    end
  end

  // APB
  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] result, output bit error);
    int waits = 0;
    @(posedge pclk);
    paddr <= address;
    pwrite <= write;
    pwdata <= data;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 300);
    result = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      fail($sformatf("no pready on %s of %h", write ? "write" : "read", address));
    end else if (!write && $isunknown(prdata)) begin
      fail($sformatf("read of %h returns %h", address, prdata));
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic wr(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit error;
    apb(1, address, data, result, error);
    if (error) begin
      fail($sformatf("write of %h to %h refused", data, address));
    end
  endtask

  task automatic rd(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb(0, address, 32'h0, data, error);
  endtask

  task automatic wait_status(input int index, input bit value, input real timeout_ns, input string what);
    logic [31:0] status;
    real deadline = $realtime + timeout_ns;
    do begin
      rd(A_STATUS, status);
    end while (status[index] !== value && $realtime < deadline);
    if (status[index] !== value) begin
      fail($sformatf("%s: STATUS %h after %0.0f ns", what, status, timeout_ns));
    end
  endtask

  task automatic wait_requests(input int count, input real timeout_ns);
    int target = frames[1] + count;
    real deadline = $realtime + timeout_ns;
    while (frames[1] < target && $realtime < deadline) begin
      @(negedge clk_link);
    end
    if (frames[1] < target) begin
      fail($sformatf("only %0d of %0d requests sent in %0.0f ns", count - (target - frames[1]), count, timeout_ns));
    end
  endtask

  // While VDD_SW is off the always-on side keeps answering. STATUS sees the clamps through
  // a synchronizer, so it is read a few cycles after the loss.
  task automatic accesses_while_off();
    logic [31:0] data;
    repeat (5) @(posedge pclk);
    rd(A_STATUS, data);
    if (data[S_DOMAIN_ON] !== 1'b0) begin
      fail($sformatf("STATUS %h shows the domain on", data));
    end
    rd(A_LOG_PTR, data);
    rd(A_LOG, data);
    wr(A_CNT_SNAP, 32'h1);
    rd(A_IRQ_STATUS, data);
  endtask

  // The supply changes between clock edges, so that the monitors see settled values
  task automatic power_off(input bit sudden);
    real start = $realtime;
    phase = sudden ? "sudden loss" : "ordered power-down";
    ordered = !sudden;
    if (!sudden) begin
      iso_req = 1'b1;
      wait (iso_ack === 1'b1);
      idle_required = 1;
      $display("isolation: %0.1f ns, iso_ack %0.1f ns after iso_req, %0d requests sent", $realtime,
               $realtime - start, frames[1]);
      #20.0;
    end
    @(posedge clk_link);
    #(LINK_PERIOD_NS / 4);
    if (sudden) begin
      $display("isolation: %0.1f ns, pwr_good falls without iso_req, %0d requests sent", $realtime, frames[1]);
    end
    pwr_good = 1'b0;
    idle_required = 1;
    force_domain();
    lose_memories();
    phase = "VDD_SW off";
    fork
      #(OFF_NS);
      accesses_while_off();
    join
    if (iso_ack !== 1'b1) begin
      fail("iso_ack low with VDD_SW off");
    end
    ordered = 0;
  endtask

  int power_ups = 0;

  // After power-up the pins show link idle until the first start frame of the new training
  task automatic power_on();
    real start;
    phase = "power-up";
    @(posedge clk_link);
    #(LINK_PERIOD_NS / 4);
    power_ups++;
    release_domain(power_ups % 2);
    pwr_good = 1'b1;
    #50.0;
    iso_req = 1'b0;
    wait_status(S_DOMAIN_ON, 1'b1, 3000.0, "domain on after power-up");
    idle_required = 0;
    start = $realtime;
    phase = "link idle";
    while (phy_tx_sof !== 1'b1 && $realtime < start + 3000.0) begin
      @(negedge clk_link);
      if (phy_tx_sof !== 1'b1 && (phy_tx_sof !== 1'b0 || phy_tx_data !== '0)) begin
        fail($sformatf("TX shows %b %h instead of link idle", phy_tx_sof, phy_tx_data));
        break;
      end
    end
    if (phy_tx_sof !== 1'b1) begin
      fail("no start frame within 3000 ns of the domain coming on");
    end else if (phy_tx_data[2:0] !== T_START) begin
      fail($sformatf("first frame after power-up has type %0d, not a start frame", phy_tx_data[2:0]));
    end else begin
      $display("isolation: %0.1f ns, training starts %0.1f ns after the domain came on", $realtime,
               $realtime - start);
    end
    phase = "training";
  endtask

  initial begin
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      frames[i] = 0;
    end

    // Both resets at their minimum length from an unknown start. VDD_SW takes its power-up
    // state while the resets hold the engine, since at time zero its clocks and reset are
    // still unknown and its flops would load unknowns at once.
    #20.0;
    link_rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    release_domain(0);
    presetn = 1'b1;
    link_rst_n = 1'b1;
    #100.0;

    // One thread reading 200 lines, so that requests are still going out at each power-down
    wr(A_IRQ_ENABLE, 32'h0000_000F);
    wr(A_SEED, 32'h1357_9BDF);
    wr(A_THREAD_EN, 32'h0000_0001);
    wr(A_THREAD_START, 32'h0000_0000);
    wr(A_BANK0 + 16'h0, 32'h0000_0100);
    wr(A_BANK0 + 16'h4, 32'h4031_C100);
    wr(A_BANK0 + 16'h8, 32'h0000_0000);
    wr(A_BANK0 + 16'hC, 32'h0000_0000);
    wait_status(S_DOMAIN_ON, 1'b1, 3000.0, "domain on after reset");
    wr(A_CTRL, 32'h0000_0001);
    phase = "first run";
    wait_requests(100, 4000.0);
    rd(A_STATUS, data);
    if (data[S_LINK_UP] !== 1'b1) begin
      fail($sformatf("STATUS %h does not show the link up", data));
    end
    rd(A_LOG_PTR, data);
    $display("isolation: %0.1f ns, link up, %0d requests sent, LOG_PTR %h", $realtime, frames[1], data);

    // Each power-down comes in the middle of the requests
    start_watch();
    power_off(0);
    power_on();
    wait_requests(60, 1000.0);
    power_off(1);
    power_on();
    #100.0;

    $display("isolation: %0d VDD_SW nets forced, %0d always-on flops and %0d outputs watched", SWITCHED_NETS,
             WATCHED, OUTPUTS);
    $display("isolation: frames sent: %0d start, %0d idle, %0d requests, %0d in all", frames[5], frames[0],
             frames[1] + frames[2], frames_total);
    $display("%s", failures == 0 ? "ISOLATION X PASS" : "ISOLATION X FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #30000.0;
    fail("watchdog");
    $display("ISOLATION X FAIL");
    $finish;
  end

endmodule
