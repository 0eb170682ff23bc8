// Self-checking top-level testbench of lex_engine
module lex_tb;

  import lex_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam string ME = "bench";

  // Tag reuse after a completion, in cycles from its beat 0 on the RX pins. The verdict is
  // registered in cycle 6 and may move to cycle 8, its limit. The issue path behind it has no
  // figure of its own, and measures 6 to 7 cycles, so reuse is held to 8 + 7.
  localparam int REUSE_LIMIT = 15;

  // Register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_THREAD_EN = 16'h0014;
  localparam logic [15:0] A_SEED = 16'h0018;
  localparam logic [15:0] A_REPLAY_TIMEOUT = 16'h001C;
  localparam logic [15:0] A_FAULT_PERIOD = 16'h0020;
  localparam logic [15:0] A_FAULT_CTRL = 16'h0024;
  localparam logic [15:0] A_CNT_SNAP = 16'h0028;
  localparam logic [15:0] A_LOG_PTR = 16'h002C;
  localparam logic [15:0] A_FAULT = 16'h0040;
  localparam logic [15:0] A_FORCE_NAK = 16'h0060;
  localparam logic [15:0] A_THREAD_START = 16'h0080;
  localparam logic [15:0] A_COUNT = 16'h0100;
  localparam logic [15:0] A_BANK0 = 16'h1000;
  localparam logic [15:0] A_BANK1 = 16'h1800;
  localparam logic [15:0] A_LOG = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4C455801;

  // STATUS and IRQ bits
  localparam int S_LINK_UP = 0;
  localparam int S_DONE = 1;
  localparam int S_DOMAIN_ON = 2;
  localparam int S_LINK_CLOCK = 3;
  localparam int S_LINK_RESET = 4;
  localparam int S_SNAP_BUSY = 5;
  localparam int I_ERROR = 0;
  localparam int I_DONE = 1;
  localparam int I_FORCED = 2;
  localparam int I_SNAP_ERROR = 3;

  // Counters
  localparam int C_TX_FRAMES = 0;
  localparam int C_TX_REPLAYS = 1;
  localparam int C_RX_ACCEPTED = 2;
  localparam int C_RX_CRC_ERRORS = 3;
  localparam int C_NAKS_SENT = 4;
  localparam int C_NAKS_RECEIVED = 5;
  localparam int C_TIMEOUTS = 6;
  localparam int C_COMPLETIONS = 7;
  localparam int C_ERRORS = 8;
  localparam int C_LINK_UPS = 9;
  localparam int C_UP_CYCLES = 10;
  localparam int C_TAGS_LOST = 11;

  // Clocks
  logic clk_link;
  logic pclk;
  real link_period = 1.0;
  real pclk_offset = 0.37;
  bit link_clock_on = 1;
  longint link_cycles = 0;
  longint pclk_cycles = 0;

  // Pins
  logic link_rst_n;
  logic presetn;
  logic pwr_good;
  logic iso_req;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic [255:0] phy_tx_data;
  logic phy_tx_sof;
  logic [255:0] phy_rx_data;
  logic phy_rx_sof;
  logic [15:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic iso_ack;

  // Thread count of the design, read from THREAD_EN after reset
  int thread_count = 4;

  // Flight time of the link each way, in clk_link cycles. It may change only while neither end
  // has sent anything, because the lines keep what was on the pins.
  localparam int LINE_DEPTH = 512;
  int flight = 0;
  int line_head = 0;
  logic [256:0] line_out [LINE_DEPTH];
  logic [256:0] line_in [LINE_DEPTH];
  logic [255:0] partner_rx_data;
  logic partner_rx_sof;
  logic [255:0] partner_tx_data;
  logic partner_tx_sof;

  // Host-role runs started, each of which must time tag reuse
  int host_runs = 0;

  // Run setup
  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 200000.0;

  // Engine configuration as written
  bit cfg_role = 0;
  bit cfg_bank = 0;
  logic [11:0] cfg_threads = '0;
  logic [7:0] cfg_start [12];
  logic [30:0] cfg_seed = '0;
  logic [15:0] cfg_timeout = 16'd1024;
  logic [15:0] cfg_fault_period = '0;
  logic [31:0] cfg_fault_ctrl = '0;
  logic [31:0] cfg_fault [8];
  logic [31:0] cfg_force [8];
  logic [63:0] bank_words [2][256];
  int records_expected = 0;

  lex_engine dut (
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

  lex_partner partner (
    .clk(clk_link),
    .rx_phy(partner_rx_data),
    .rx_sof(partner_rx_sof),
    .tx_phy(partner_tx_data),
    .tx_sof(partner_tx_sof)
  );

  // Link between the pins and the partner
  initial begin
    for (int i = 0; i < LINE_DEPTH; i++) begin
      line_out[i] = '0;
      line_in[i] = '0;
    end
  end

  always @(posedge clk_link) begin
    line_out[line_head] <= {phy_tx_sof, phy_tx_data};
    line_in[line_head] <= {partner_tx_sof, partner_tx_data};
    line_head <= (line_head + 1) % LINE_DEPTH;
  end

  assign {partner_rx_sof, partner_rx_data} = flight == 0 ? {phy_tx_sof, phy_tx_data} :
                                             line_out[(line_head + LINE_DEPTH - flight) % LINE_DEPTH];
  assign {phy_rx_sof, phy_rx_data} = flight == 0 ? {partner_tx_sof, partner_tx_data} :
                                     line_in[(line_head + LINE_DEPTH - flight) % LINE_DEPTH];

  lex_phy_monitor monitor (
    .clk(clk_link),
    .tx_phy(phy_tx_data),
    .tx_sof(phy_tx_sof),
    .rx_phy(phy_rx_data),
    .rx_sof(phy_rx_sof)
  );

  lex_apb_master apb (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  // Clock generators; a stopped link clock rests low
  initial begin
    clk_link = 1'b0;
    forever begin
      #(link_period / 2.0);
      if (link_clock_on || clk_link) begin
        clk_link = ~clk_link;
      end
    end
  end

  initial begin
    pclk = 1'b0;
    #(pclk_offset);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk_link) begin
    link_cycles++;
  end

  always @(posedge pclk) begin
    pclk_cycles++;
  end

  // APB access helpers

  task automatic rd(input logic [15:0] addr, output logic [31:0] data);
    int status;
    int waits;
    apb.access(0, addr, '0, data, status, waits);
    if (status != 0 || waits != 0) begin
      fail(ME, $sformatf("register read %h: status %0d after %0d wait states", addr, status, waits));
    end
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    int waits;
    apb.access(1, addr, data, unused, status, waits);
    if (status != 0 || waits != 0) begin
      fail(ME, $sformatf("register write %h = %h: status %0d after %0d wait states", addr, data, status, waits));
    end
  endtask

  task automatic wr_refused(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    int waits;
    apb.access(1, addr, data, unused, status, waits);
    if (status != 1) begin
      fail(ME, $sformatf("write %h = %h while running: status %0d, expected pslverr", addr, data, status));
    end
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    rd(addr, data);
    if (data !== expected) begin
      fail(ME, $sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  // LOG_PTR lives on clk_link and is read through the memory port, with wait states
  task automatic rd_log_ptr(output logic [31:0] data);
    int status;
    int waits;
    apb.access(0, A_LOG_PTR, '0, data, status, waits);
    if (status != 0) begin
      fail(ME, $sformatf("LOG_PTR read: status %0d after %0d wait states", status, waits));
    end
  endtask

  task automatic expect_log_ptr(input logic [31:0] expected, input string what);
    logic [31:0] data;
    rd_log_ptr(data);
    if (data !== expected) begin
      fail(ME, $sformatf("%s: LOG_PTR reads %h, expected %h", what, data, expected));
    end
  endtask

  task automatic win_rd(input logic [15:0] addr, output logic [31:0] data, output int status, output int waits);
    apb.access(0, addr, '0, data, status, waits);
  endtask

  task automatic win_wr(input logic [15:0] addr, input logic [31:0] data, output int status, output int waits);
    logic [31:0] unused;
    apb.access(1, addr, data, unused, status, waits);
  endtask

  task automatic win_rd_ok(input logic [15:0] addr, output logic [31:0] data);
    int status;
    int waits;
    win_rd(addr, data, status, waits);
    if (status != 0) begin
      fail(ME, $sformatf("window read %h: status %0d after %0d wait states", addr, status, waits));
    end
  endtask

  task automatic win_wr_ok(input logic [15:0] addr, input logic [31:0] data);
    int status;
    int waits;
    win_wr(addr, data, status, waits);
    if (status != 0) begin
      fail(ME, $sformatf("window write %h = %h: status %0d after %0d wait states", addr, data, status, waits));
    end
  endtask

  function automatic logic [15:0] word_addr(bit bank, int word);
    return (bank ? A_BANK1 : A_BANK0) + 16'(8 * word);
  endfunction

  task automatic script_put(input bit bank, input int word, input logic [63:0] value);
    win_wr_ok(word_addr(bank, word), value[31:0]);
    win_wr_ok(word_addr(bank, word) + 16'd4, value[63:32]);
    bank_words[bank][word] = value;
  endtask

  task automatic script_get(input bit bank, input int word, output logic [63:0] value);
    win_rd_ok(word_addr(bank, word), value[31:0]);
    win_rd_ok(word_addr(bank, word) + 16'd4, value[63:32]);
  endtask

  task automatic log_get(input int index, output logic [63:0] value);
    win_rd_ok(A_LOG + 16'(8 * index), value[31:0]);
    win_rd_ok(A_LOG + 16'(8 * index) + 16'd4, value[63:32]);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input real timeout_ns, input string what);
    logic [31:0] status;
    real deadline = $realtime + timeout_ns;
    forever begin
      rd(A_STATUS, status);
      if (status[bit_index] == value) begin
        return;
      end
      if ($realtime > deadline) begin
        fail(ME, $sformatf("%s: STATUS bit %0d still %0d after %0.0f ns", what, bit_index, !value, timeout_ns));
        return;
      end
    end
  endtask

  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  // Time limits on the link side are counted in its cycles
  function automatic real cycles_ns(real cycles);
    return cycles * link_period;
  endfunction

  // Link up after a start of training: the down time, the handshake and the APB polling
  function automatic real link_up_ns();
    return cycles_ns(2500 + 4 * flight) + 1000.0;
  endfunction

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_tx_idle(input real timeout_ns, input string what);
    real deadline = $realtime + timeout_ns;
    while (!monitor.tx_is_idle()) begin
      if ($realtime > deadline) begin
        fail(ME, $sformatf("%s: TX still sending after %0.0f ns", what, timeout_ns));
        return;
      end
      @(posedge pclk);
    end
  endtask

  task automatic snapshot(output logic [31:0] counts [12]);
    wr(A_CNT_SNAP, 32'h1);
    wait_status(S_SNAP_BUSY, 0, 2000.0, "counter snapshot");
    for (int c = 0; c < 12; c++) begin
      rd(A_COUNT + 16'(4 * c), counts[c]);
    end
  endtask

  task automatic expect_count(input logic [31:0] counts [12], input int index, input longint expected,
                              input string name);
    if (longint'(counts[index]) != expected) begin
      fail(ME, $sformatf("COUNT %s is %0d, expected %0d", name, counts[index], expected));
    end
  endtask

  // Configuration and runs

  task automatic write_config();
    wr(A_THREAD_EN, 32'(cfg_threads));
    wr(A_SEED, 32'(cfg_seed));
    wr(A_REPLAY_TIMEOUT, 32'(cfg_timeout));
    wr(A_FAULT_PERIOD, 32'(cfg_fault_period));
    wr(A_FAULT_CTRL, cfg_fault_ctrl);
    for (int i = 0; i < 8; i++) begin
      wr(A_FAULT + 16'(4 * i), cfg_fault[i]);
      wr(A_FORCE_NAK + 16'(4 * i), cfg_force[i]);
    end
    for (int t = 0; t < 12; t++) begin
      wr(A_THREAD_START + 16'(4 * t), 32'(cfg_start[t]));
    end
    wr(A_CTRL, {29'd0, cfg_bank, cfg_role, 1'b0});
  endtask

  function automatic void default_config();
    cfg_role = 0;
    cfg_bank = 0;
    cfg_threads = '0;
    cfg_seed = 31'h1234567;
    cfg_timeout = 16'd1024;
    cfg_fault_period = '0;
    cfg_fault_ctrl = '0;
    for (int i = 0; i < 8; i++) begin
      cfg_fault[i] = '0;
      cfg_force[i] = '0;
    end
    for (int t = 0; t < 12; t++) begin
      cfg_start[t] = '0;
    end
  endfunction

  function automatic void sync_models();
    partner.host = cfg_role;
    partner.check_script = !cfg_role;
    partner.flight = flight;
    partner.engine_seed = cfg_seed;
    partner.engine_threads = cfg_threads & ((12'd1 << thread_count) - 12'd1);
    partner.engine_fault_period = cfg_fault_period;
    partner.engine_fault_ctrl = cfg_fault_ctrl;
    for (int i = 0; i < 8; i++) begin
      partner.engine_fault[i] = cfg_fault[i];
      monitor.force_valid[i] = cfg_force[i][31];
      monitor.force_frame[i] = cfg_force[i][19:0];
    end
    for (int t = 0; t < 12; t++) begin
      partner.engine_start[t] = cfg_start[t];
    end
    for (int w = 0; w < 256; w++) begin
      partner.script[w] = bank_words[cfg_bank][w];
    end
    monitor.module_role = cfg_role;
  endfunction

  // A new run: the models start over before the engine's first frame of it
  function automatic void models_new_run();
    sync_models();
    partner.new_run();
    monitor.new_run();
  endfunction

  // After link_rst_n falls the engine may finish a beat while the reset passes its synchronizer
  // and two flip-flops (four edges). The models start over once the pins are idle and the last
  // frame has flown, all counted in link cycles, so always long before the down time ends.
  task automatic models_after_link_reset();
    wait_link(4);
    for (int i = 0; i < 64 && !monitor.tx_is_idle(); i++) begin
      @(posedge clk_link);
    end
    if (!monitor.tx_is_idle()) begin
      fail(ME, "TX not at link idle 68 cycles into link_rst_n");
    end
    wait_link(flight + 2);
    models_new_run();
  endtask

  task automatic start_run(input string what);
    // Frames of the last run may still be on their way to the partner
    if (flight > 0) begin
      wait_link(flight + 4);
    end
    models_new_run();
    wr(A_CTRL, {29'd0, cfg_bank, cfg_role, 1'b1});
    wait_status(S_LINK_UP, 1, link_up_ns(), what);
    monitor.expect_running = 1;
    host_runs += !cfg_role;
  endtask

  // Tag reuse with every tag open. The partner holds its completions until the engine has all
  // 256 tags open, then sends one completion at a time. The engine's next request can only take
  // the tag that this completion closes, so the time from the completion's beat 0 on the RX
  // pins to that request's beat 0 on the TX pins is the verdict latency plus the issue path.
  // Halfway, the partner's slots move by one cycle against ours, for the other receive phase.
  task automatic tag_reuse_probe(input int releases, input string what);
    longint cycle_limit = link_cycles + 3000 + 4 * flight;
    longint measured = partner.reuse_count;
    bit slipped = 0;
    partner.hold_completions = 1;
    while (partner.jobs.size() + partner.held_jobs.size() < 256 && link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    if (partner.jobs.size() + partner.held_jobs.size() < 256) begin
      fail(ME, $sformatf("%s: %0d tags open with every completion held, expected 256", what,
                         partner.jobs.size() + partner.held_jobs.size()));
    end
    partner.probe_left = releases;
    cycle_limit = link_cycles + releases * (200 + 2 * flight);
    while ((partner.probe_left > 0 || partner.probe_tag >= 0) && link_cycles < cycle_limit) begin
      if (!slipped && partner.probe_left <= releases / 2) begin
        partner.arm_slip = 1;
        slipped = 1;
      end
      @(posedge clk_link);
    end
    if (partner.reuse_count - measured != releases) begin
      fail(ME, $sformatf("%s: %0d of %0d tags closed by a completion were used again", what,
                         partner.reuse_count - measured, releases));
    end
    partner.probe_left = 0;
    partner.probe_tag = -1;
    partner.hold_completions = 0;
  endtask

  // The frames begun when run falls are finished whole, then link idle. Besides those three,
  // frames may begin while the fall crosses into clk_link, for which we allow six cycles.
  task automatic stop_run(input string what);
    longint begun;
    monitor.expect_running = 0;
    wr(A_CTRL, {29'd0, cfg_bank, cfg_role, 1'b0});
    begun = monitor.tx_frames_begun;
    wait_tx_idle(cycles_ns(200) + 200.0, what);
    if (monitor.tx_frames_begun - begun > 6) begin
      fail(ME, $sformatf("%s: %0d frames begun after CTRL.run fell, at most 3 and 3 more in the crossing", what,
                         monitor.tx_frames_begun - begun));
    end
  endtask

  task automatic minimum_reset_lengths(output real link_ns, output real apb_ns);
    link_ns = 16.0 * link_period + 0.1;
    if (link_ns < 50.0) begin
      link_ns = 50.0;
    end
    apb_ns = 50.0;
  endtask

  // THREAD_EN bits at or above the thread count read 0
  task automatic probe_threads();
    logic [31:0] value;
    expect_reg(A_THREAD_EN, 32'h0, "THREAD_EN reset");
    wr(A_THREAD_EN, 32'hFFFF_FFFF);
    rd(A_THREAD_EN, value);
    wr(A_THREAD_EN, 32'h0);
    thread_count = $countones(value);
    if (value != (32'h1 << thread_count) - 1 || thread_count < 4 || thread_count > 12) begin
      fail(ME, $sformatf("THREAD_EN reads %h after writing all ones: not 4 to 12 threads", value));
      thread_count = 4;
    end
    note(ME, $sformatf("%0d threads", thread_count));
  endtask

  // Both resets at their minimum length, then the power-up of VDD_SW
  task automatic power_on(input bit clock_late);
    real link_ns;
    real apb_ns;
    minimum_reset_lengths(link_ns, apb_ns);

    // Asynchronous resets act on a falling edge, which a two-state simulator sees only
    // if the pins start high
    #1.0;
    link_rst_n = 1'b0;
    presetn = 1'b0;
    #(apb_ns);
    presetn = 1'b1;
    if (clock_late) begin
      wait_pclk(6);
      probe_threads();
      return;
    end
    #(link_ns - apb_ns);
    link_rst_n = 1'b1;
    monitor.armed = 1;
    partner.start();

    // pready stays low until the synchronized release of presetn
    wait_pclk(6);
    probe_threads();
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after reset");
    if (iso_ack !== 1'b0) begin
      fail(ME, "iso_ack high with the domain on");
    end
  endtask

  // Wait until the engine has sent n more first sendings of requests
  task automatic wait_requests(input longint count, input int cycles, input string what);
    longint target = partner.stat_engine_first_requests + count;
    longint deadline = link_cycles + cycles;
    while (partner.stat_engine_first_requests < target) begin
      if (link_cycles > deadline) begin
        fail(ME, $sformatf("%s: only %0d of %0d requests after %0d cycles", what,
                           count - (target - partner.stat_engine_first_requests), count, cycles));
        return;
      end
      @(posedge clk_link);
    end
  endtask

  task automatic check_log(input string what);
    logic [31:0] pointer;
    logic [63:0] record;
    int held;
    int first;
    rd_log_ptr(pointer);
    if (pointer[31:16] != 16'(records_expected) || pointer[7:0] != 8'(records_expected)) begin
      fail(ME, $sformatf("%s: LOG_PTR %h, expected %0d records", what, pointer, records_expected));
    end
    if (partner.expected_records.size() != records_expected) begin
      fail(ME, $sformatf("%s: %0d records injected, %0d expected by the test", what,
                         partner.expected_records.size(), records_expected));
    end
    held = records_expected > 256 ? 256 : records_expected;
    first = records_expected - held;
    for (int r = first; r < records_expected; r++) begin
      if (records_expected > 256 && r > first + 8 && r < records_expected - 8) begin
        continue;
      end
      log_get(r % 256, record);
      if (record !== partner.expected_records[r]) begin
        fail(ME, $sformatf("%s: log word %0d is %h, expected %h", what, r % 256, record,
                           partner.expected_records[r]));
      end
    end
  endtask

  // After a sudden loss the log holds the first records, each whole, and none after them
  task automatic check_log_prefix(input int least, input string what);
    logic [31:0] pointer;
    logic [63:0] record;
    int held;
    rd_log_ptr(pointer);
    held = pointer[31:16];
    if (held < least || held > partner.expected_records.size() || pointer[7:0] != 8'(held)) begin
      fail(ME, $sformatf("%s: LOG_PTR %h, expected %0d to %0d records", what, pointer, least,
                         partner.expected_records.size()));
      return;
    end
    for (int r = 0; r < held && r < 256; r++) begin
      log_get(r, record);
      if (record !== partner.expected_records[r]) begin
        fail(ME, $sformatf("%s: log word %0d is %h, expected %h", what, r, record, partner.expected_records[r]));
      end
    end
    records_expected = held;
    while (partner.expected_records.size() > held) begin
      void'(partner.expected_records.pop_back());
    end
  endtask

  // Scripts

  function automatic void clear_bank(bit bank);
    for (int w = 0; w < 256; w++) begin
      bank_words[bank][w] = '0;
    end
  endfunction

  task automatic load_bank(input bit bank, input int first, input int last);
    for (int w = first; w <= last; w++) begin
      script_put(bank, w, bank_words[bank][w]);
    end
  endtask

  // Endless mixed traffic: thread t runs words 16t to 16t+5
  task automatic endless_scripts(input bit bank, input bit load);
    for (int t = 0; t < thread_count; t++) begin
      logic [39:0] base = 40'h100000 * (t + 1);
      bank_words[bank][16*t + 0] = script_word(OP_READ, 63, 1, base);
      bank_words[bank][16*t + 1] = script_word(OP_WRITE, 31, 2, base + 40'h4000);
      bank_words[bank][16*t + 2] = script_word(OP_READ, 15, 0, base + 40'h8000);
      bank_words[bank][16*t + 3] = script_word(OP_WRITE, 7, 5, 40'hFF_FFFF_FFF0);
      bank_words[bank][16*t + 4] = loop_word(60000, 16 * t);
      bank_words[bank][16*t + 5] = script_word(OP_END, 0, 0, 0);
      cfg_start[t] = 8'(16 * t);
      if (load) begin
        load_bank(bank, 16 * t, 16 * t + 5);
      end
    end
    cfg_threads = 12'((1 << thread_count) - 1);
  endtask

  // Finite traffic: every thread issues `count` + 1 reads and writes, twice
  task automatic finite_scripts(input bit bank, input int count);
    for (int t = 0; t < thread_count; t++) begin
      logic [39:0] base = 40'h200000 * (t + 1);
      bank_words[bank][16*t + 0] = script_word(OP_READ, count, 1, base);
      bank_words[bank][16*t + 1] = script_word(OP_WRITE, count, 3, base + 40'h1000);
      bank_words[bank][16*t + 2] = loop_word(1, 16 * t);
      bank_words[bank][16*t + 3] = script_word(OP_END, 0, 0, 0);
      cfg_start[t] = 8'(16 * t);
      load_bank(bank, 16 * t, 16 * t + 3);
    end
    cfg_threads = 12'((1 << thread_count) - 1);
  endtask

  // Wait for STATUS.done and for the link to settle
  task automatic wait_done(input int cycles, input string what);
    wait_status(S_DONE, 1, cycles_ns(cycles) + 500.0, what);
    wait_link(200);
    if (partner.jobs.size() != 0) begin
      fail(ME, $sformatf("%s: done with %0d completions still queued at the partner", what, partner.jobs.size()));
    end
    if (partner.next_abs != partner.oldest_abs) begin
      fail(ME, $sformatf("%s: done with %0d partner frames unacknowledged", what,
                         partner.next_abs - partner.oldest_abs));
    end
  endtask

  // Vectors of the reference model against the bench's own functions

  frame_t vec_frames [7];
  logic [287:0] vec_prbs [7];
  logic [7:0] vec_lane [256];
  logic [511:0] vec_phy [5];
  logic [95:0] vec_seeds [18];
  logic [63:0] vec_script [256];
  logic [7:0] vec_starts [4];
  logic [63:0] vec_requests [64];
  logic [143:0] vec_records [4];

  task automatic check_vectors();
    int checked = 0;
    $readmemh("tests/cases/frames.hex", vec_frames);
    $readmemh("tests/cases/prbs.hex", vec_prbs);
    $readmemh("tests/cases/lane_map.hex", vec_lane);
    $readmemh("tests/cases/phy_beats.hex", vec_phy);
    $readmemh("tests/cases/seeds.hex", vec_seeds);
    $readmemh("tests/cases/script_words.hex", vec_script);
    $readmemh("tests/cases/script_starts.hex", vec_starts);
    for (int i = 0; i < 64; i++) begin
      vec_requests[i] = '1;
    end
    $readmemh("tests/cases/script_requests.hex", vec_requests);
    $readmemh("tests/cases/records.hex", vec_records);

    foreach (vec_frames[i]) begin
      if (!crc_good(vec_frames[i]) || make_frame(header_of(vec_frames[i])) != vec_frames[i]) begin
        fail(ME, $sformatf("frame vector %0d differs from the bench's frame builder", i));
      end
      checked++;
    end
    if (crc_good(vec_frames[2] ^ (frame_t'(1) << 77))) begin
      fail(ME, "CRC check accepts a frame with a flipped bit");
    end
    foreach (vec_prbs[i]) begin
      if (prbs(vec_prbs[i][286:256]) != vec_prbs[i][255:0]) begin
        fail(ME, $sformatf("PRBS vector %0d (seed %h) differs", i, vec_prbs[i][286:256]));
      end
      checked++;
    end
    foreach (vec_lane[i]) begin
      if (to_phy(beat_t'(1) << vec_lane[i]) != beat_t'(1) << i) begin
        fail(ME, $sformatf("lane map: PHY bit %0d should carry beat bit %0d", i, vec_lane[i]));
      end
    end
    foreach (vec_phy[i]) begin
      if (to_phy(vec_phy[i][255:0]) != vec_phy[i][511:256] || from_phy(vec_phy[i][511:256]) != vec_phy[i][255:0]) begin
        fail(ME, $sformatf("lane map vector %0d differs", i));
      end
      checked++;
    end
    foreach (vec_seeds[i]) begin
      logic [30:0] value = vec_seeds[i][94:64] | 31'd1;
      for (int k = 0; k < vec_seeds[i][63:32]; k++) begin
        value = next_seed(value);
      end
      if (value != vec_seeds[i][30:0]) begin
        fail(ME, $sformatf("seed vector %0d differs", i));
      end
      checked++;
    end
    foreach (vec_records[i]) begin
      logic [143:0] v = vec_records[i];
      if (error_record(v[139:136], v[131:128], v[127:120], v[115:112], v[107:96], v[95:64]) != v[63:0]) begin
        fail(ME, $sformatf("error record vector %0d differs", i));
      end
      checked++;
    end

    // The partner's script model against the reference model's requests
    for (int w = 0; w < 256; w++) begin
      partner.script[w] = vec_script[w];
    end
    for (int t = 0; t < 12; t++) begin
      partner.engine_start[t] = t < 4 ? vec_starts[t] : 8'd0;
    end
    partner.engine_threads = 12'hF;
    partner.script_reset();
    begin
      int line = 0;
      for (int t = 0; t < 4; t++) begin
        logic [2:0] kind;
        logic [47:0] addr;
        bit more = 1;
        while (more) begin
          more = partner.script_next(t, kind, addr);
          if (line >= 64 || vec_requests[line][63:60] != 4'(t)) begin
            fail(ME, $sformatf("script vector: thread %0d issues more than the reference", t));
            break;
          end
          if (more && (vec_requests[line][59:56] != 4'(kind) || vec_requests[line][47:0] != addr)) begin
            fail(ME, $sformatf("script vector line %0d: thread %0d type %0d addr %h", line, t, kind, addr));
          end
          if (!more && vec_requests[line][59:56] != 4'hF) begin
            fail(ME, $sformatf("script vector line %0d: thread %0d ended early", line, t));
          end
          line++;
          checked++;
        end
      end
    end
    partner.engine_threads = '0;
    note(ME, $sformatf("%0d reference vectors checked", checked));
  endtask

  // Tests

  // Workload: throughput in a fault-free window, then activity with a fault every 32 frames
  task automatic test_workload();
    logic [31:0] counts_before [12];
    logic [31:0] counts_after [12];
    logic [31:0] value;
    longint requests_start;
    longint completions_start;
    longint cycles_start;
    longint requests;
    longint completions;
    longint window;
    longint faults_start;
    longint accepted_start;
    longint thread_start [12];
    longint reads_start;
    longint writes_start;
    real tx_rate;
    real rx_rate;
    real power_from;
    real power_to;

    power_on(0);
    default_config();
    cfg_seed = 31'(seed * 7919);
    endless_scripts(0, 1);
    write_config();
    partner.latency = 16;
    start_run("workload run");
    tag_reuse_probe(16, "workload run");
    wait_link(1000);

    // Fault-free window, with a counter snapshot at each end
    @(posedge clk_link);
    partner.fairness_start();
    for (int t = 0; t < 12; t++) begin
      thread_start[t] = partner.thread_requests[t];
    end
    reads_start = partner.read_requests;
    writes_start = partner.write_requests;
    requests_start = partner.stat_engine_first_requests;
    completions_start = partner.stat_completions_freed;
    cycles_start = link_cycles;
    snapshot(counts_before);
    while (link_cycles - cycles_start < 8000) begin
      @(posedge clk_link);
    end
    requests = partner.stat_engine_first_requests - requests_start;
    completions = partner.stat_completions_freed - completions_start;
    window = link_cycles - cycles_start;
    snapshot(counts_after);
    tx_rate = 200.0 * requests / window;
    rx_rate = 200.0 * completions / window;
    $display("FIGURE tx_rate_pct %0.3f", tx_rate);
    $display("FIGURE rx_rate_pct %0.3f", rx_rate);
    note(ME, $sformatf("window of %0d cycles: %0d requests sent, %0d completions accepted", window, requests,
                       completions));

    // A rate far below one frame per slot is a fault of the engine, not a missed goal
    if (tx_rate < 95.0 || rx_rate < 95.0) begin
      fail(ME, $sformatf("throughput %0.2f%% / %0.2f%% is far below one frame per slot", tx_rate, rx_rate));
    end

    // Snapshots and pin counts differ only by the snapshot latency at each end
    if ((counts_after[C_TX_FRAMES] - counts_before[C_TX_FRAMES]) > requests + 24 ||
        (counts_after[C_TX_FRAMES] - counts_before[C_TX_FRAMES]) + 24 < requests) begin
      fail(ME, $sformatf("TX_FRAMES grew by %0d in the window, %0d requests seen at the pins",
                         counts_after[C_TX_FRAMES] - counts_before[C_TX_FRAMES], requests));
    end
    if ((counts_after[C_COMPLETIONS] - counts_before[C_COMPLETIONS]) > completions + 24 ||
        (counts_after[C_COMPLETIONS] - counts_before[C_COMPLETIONS]) + 24 < completions) begin
      fail(ME, $sformatf("COMPLETIONS grew by %0d in the window, %0d completions acknowledged at the pins",
                         counts_after[C_COMPLETIONS] - counts_before[C_COMPLETIONS], completions));
    end
    // The planned workload: every thread of the design, reads and writes mixed
    for (int t = 0; t < thread_count; t++) begin
      if (partner.thread_requests[t] - thread_start[t] < requests / (4 * thread_count)) begin
        fail(ME, $sformatf("thread %0d issued %0d of %0d requests in the window", t,
                           partner.thread_requests[t] - thread_start[t], requests));
      end
    end
    note(ME, $sformatf("%0d threads, %0d reads and %0d writes accepted in the window", thread_count,
                       partner.read_requests - reads_start, partner.write_requests - writes_start));
    if (partner.read_requests - reads_start < requests / 4 || partner.write_requests - writes_start < requests / 4) begin
      fail(ME, "the window's traffic is not a mix of reads and writes");
    end

    // Every thread always has a request ready here, so none waits long for its turn
    note(ME, $sformatf("at most %0d requests between two of one thread", partner.max_thread_gap));
    if (partner.max_thread_gap > 3 * thread_count) begin
      fail(ME, $sformatf("a thread waited %0d requests for a slot with %0d threads ready", partner.max_thread_gap,
                         thread_count));
    end
    expect_count(counts_after, C_ERRORS, 0, "ERRORS");
    expect_count(counts_after, C_NAKS_SENT, 0, "NAKS_SENT");
    expect_count(counts_after, C_TX_REPLAYS, 0, "TX_REPLAYS");
    rd(A_IRQ_STATUS, value);
    if (value[I_ERROR]) begin
      fail(ME, "error interrupt in the fault-free window");
    end
    check_log("fault-free window");
    stop_run("end of the fault-free run");

    // Power window: a fault on every 32nd new frame
    cfg_fault_period = 16'd32;
    cfg_fault_ctrl = 32'd200;
    write_config();
    start_run("fault run");
    wait_link(300);
    faults_start = partner.stat_engine_faults;
    accepted_start = partner.stat_accepted;
    power_from = $realtime;
    wait_link(5000);
    power_to = $realtime;
    $display("FIGURE power_from_ns %0.1f", power_from);
    $display("FIGURE power_to_ns %0.1f", power_to);
    if (partner.stat_engine_faults - faults_start < 60) begin
      fail(ME, $sformatf("only %0d injected faults in the power window", partner.stat_engine_faults - faults_start));
    end
    if (partner.stat_accepted - accepted_start < 1500) begin
      fail(ME, $sformatf("only %0d frames accepted in the power window", partner.stat_accepted - accepted_start));
    end
    stop_run("end of the fault run");
    check_log("fault run");
  endtask

  // Module role: injected faults on our TX slow the completions until the queue refuses requests
  task automatic test_module();
    logic [31:0] counts [12];
    real deadline;

    power_on(0);
    default_config();
    cfg_role = 1;
    cfg_fault_period = 16'd5;
    cfg_fault_ctrl = 32'd300;
    write_config();
    partner.requests_left = 2500;
    partner.write_every = 3;
    start_run("module run");

    wait_link(400);
    partner.arm_bad_wdata = 1;
    wait_link(200);
    partner.arm_stray_completion = 1;
    records_expected = 2;

    deadline = $realtime + cycles_ns(60000);
    while (partner.requests_left > 0 || partner.outstanding.size() > 0) begin
      if ($realtime > deadline) begin
        fail(ME, $sformatf("module run: %0d requests unsent, %0d without completion", partner.requests_left,
                           partner.outstanding.size()));
        break;
      end
      wait_link(100);
    end
    wait_link(300);
    if (partner.stat_completions_checked != 2500) begin
      fail(ME, $sformatf("%0d of 2500 requests completed", partner.stat_completions_checked));
    end
    if (monitor.queue_refusals == 0) begin
      fail(ME, "the completion queue never filled: no request was refused");
    end
    note(ME, $sformatf("%0d requests refused on a full queue, %0d faults on our TX", monitor.queue_refusals,
                       partner.stat_engine_faults));
    snapshot(counts);
    // In module role a completion counts once, when first sent
    expect_count(counts, C_COMPLETIONS, 2500, "COMPLETIONS");
    expect_count(counts, C_RX_ACCEPTED, 2501, "RX_ACCEPTED");
    expect_count(counts, C_ERRORS, 2, "ERRORS");
    expect_count(counts, C_NAKS_SENT, monitor.nak_frames, "NAKS_SENT");
    expect_count(counts, C_TX_REPLAYS, partner.stat_engine_replays, "TX_REPLAYS");
    check_log("module run");

    // STATUS.done is always 0 in module role, though no thread is enabled and no tag is open
    begin
      logic [31:0] value;
      rd(A_STATUS, value);
      if (value[S_DONE]) begin
        fail(ME, "STATUS.done set in module role");
      end
    end
    stop_run("end of the module run");
  endtask

  // Link errors: CRC errors, drops, corrupted replays, silence and a fault period near the round trip
  task automatic test_link();
    logic [31:0] counts [12];
    longint timeouts;
    longint rewinds;
    longint accepted;
    int rewind_first;
    int total;

    power_on(0);
    default_config();
    cfg_seed = 31'h2B1D_0077;
    cfg_timeout = 16'd200;
    finite_scripts(0, 149);
    total = thread_count * 2 * 150 * 2;
    write_config();
    start_run("link run");
    tag_reuse_probe(16, "link run");
    wait_link(500);

    // A bad CRC, then good frames that are dropped and replayed
    partner.arm_corrupt_new = 1;
    wait_link(300);

    // Two bad frames in a row, each with its own NAK
    partner.arm_corrupt_new = 2;
    wait_link(300);

    // A dropped frame: the gap NAK does the recovery, not the partner's timer
    timeouts = partner.stat_timeouts;
    partner.arm_drop_new = 1;
    wait_link(300);
    if (partner.stat_timeouts != timeouts) begin
      fail(ME, "the partner's replay timer was needed after a dropped frame");
    end

    // A replay corrupted again gets its own NAK
    partner.arm_corrupt_new = 1;
    partner.arm_corrupt_replay = 1;
    wait_link(400);

    // Reserved frame types are received as idle frames
    partner.pause_new = 1;
    wait_link(40);
    partner.arm_reserved_type = 3;
    wait_link(40);
    partner.pause_new = 0;
    wait_link(200);

    // Partner silent: our replay timer rewinds every REPLAY_TIMEOUT cycles
    rewinds = partner.stat_engine_rewinds;
    rewind_first = partner.rewind_cycles.size();
    partner.silent = 1;
    wait_link(1500);
    partner.silent = 0;
    rewinds = partner.stat_engine_rewinds - rewinds;
    if (rewinds < 5 || rewinds > 9) begin
      fail(ME, $sformatf("%0d timer rewinds in 1500 silent cycles with REPLAY_TIMEOUT 200", rewinds));
    end
    for (int i = rewind_first + 1; i < partner.rewind_cycles.size(); i++) begin
      longint gap = partner.rewind_cycles[i] - partner.rewind_cycles[i-1];
      if (gap < 198 || gap > 204) begin
        fail(ME, $sformatf("timer rewinds %0d cycles apart, REPLAY_TIMEOUT is 200", gap));
      end
    end

    wait_done(40000, "link run");
    snapshot(counts);
    expect_count(counts, C_TX_FRAMES, total, "TX_FRAMES");
    expect_count(counts, C_COMPLETIONS, total, "COMPLETIONS");
    expect_count(counts, C_RX_ACCEPTED, partner.oldest_abs, "RX_ACCEPTED");
    expect_count(counts, C_TX_REPLAYS, partner.stat_engine_replays, "TX_REPLAYS");
    expect_count(counts, C_RX_CRC_ERRORS, monitor.crc_errors_up, "RX_CRC_ERRORS");
    expect_count(counts, C_NAKS_SENT, monitor.nak_frames, "NAKS_SENT");
    expect_count(counts, C_NAKS_RECEIVED, partner.stat_naks_sent, "NAKS_RECEIVED");
    expect_count(counts, C_TIMEOUTS, partner.stat_engine_rewinds, "TIMEOUTS");
    expect_count(counts, C_LINK_UPS, 1, "LINK_UPS");
    expect_count(counts, C_ERRORS, 0, "ERRORS");
    expect_count(counts, C_TAGS_LOST, 0, "TAGS_LOST");
    if (monitor.crc_errors_up != 5) begin
      fail(ME, $sformatf("%0d CRC errors seen by the engine, 5 injected", monitor.crc_errors_up));
    end
    check_log("link run");
    stop_run("end of the link run");

    // A fault every 10 new frames, about the round trip: the acknowledged number keeps advancing.
    // The period drops; the table corrupts a header bit, a payload bit and the top CRC bit, and
    // takes precedence on frame 29, which the period would drop too
    cfg_fault_period = 16'd10;
    cfg_fault_ctrl = 32'h0001_0000;
    cfg_fault[0] = {1'b1, 1'b0, 1'b0, 9'd0, 20'd29};
    cfg_fault[1] = {1'b1, 1'b0, 1'b0, 9'd300, 20'd55};
    cfg_fault[2] = {1'b1, 1'b0, 1'b0, 9'd511, 20'd101};
    cfg_fault[3] = {1'b1, 1'b1, 1'b0, 9'd0, 20'd143};
    cfg_fault[4] = {1'b1, 1'b0, 1'b0, 9'd20, 20'd2000};
    write_config();
    start_run("fault period run");
    for (int step = 0; step < 6; step++) begin
      accepted = partner.stat_accepted;
      wait_link(500);
      if (partner.stat_accepted - accepted < 60) begin
        fail(ME, $sformatf("only %0d frames accepted in 500 cycles with FAULT_PERIOD 10",
                           partner.stat_accepted - accepted));
      end
    end
    wait_done(60000, "fault period run");
    for (int i = 0; i < 5; i++) begin
      if (!partner.engine_fault_spent[i]) begin
        fail(ME, $sformatf("FAULT[%0d] never acted", i));
      end
    end
    snapshot(counts);
    expect_count(counts, C_COMPLETIONS, total, "COMPLETIONS with FAULT_PERIOD 10");
    check_log("fault period run");
    stop_run("end of the fault period run");
  endtask

  task automatic wait_armed_fault(input string what);
    longint cycle_limit = link_cycles + 1000;
    while ((partner.arm_wrong_data || partner.arm_wrong_gen || partner.arm_wrong_type) && link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    if (partner.arm_wrong_data || partner.arm_wrong_gen || partner.arm_wrong_type) begin
      fail(ME, $sformatf("the partner found no completion for its %s case", what));
    end
    wait_link(200);
  endtask

  // Checker: every record code, the log window and its wrap
  task automatic test_checker();
    logic [31:0] value;
    logic [31:0] counts [12];
    longint cycle_limit;

    power_on(0);
    default_config();
    cfg_seed = 31'h0C0FFEE1;
    endless_scripts(0, 1);
    cfg_force[0] = 32'h8000_0000;
    cfg_force[1] = 32'h8000_0000 | 32'd150;
    write_config();
    start_run("checker run");
    wait_link(800);
    if (monitor.forced_refusals != 2) begin
      fail(ME, $sformatf("%0d forced NAKs seen, 2 configured", monitor.forced_refusals));
    end
    tag_reuse_probe(32, "checker run");

    // All completions are held until every tag is open, so tag 214 is in use whatever the
    // order of allocation. Then the one for tag 214 stays back while the others are used again,
    // with other generations, and when it comes it must still close the tag with no record.
    partner.hold_tag = 214;
    partner.hold_completions = 1;
    cycle_limit = link_cycles + 3000;
    while (partner.jobs.size() < 256 && link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    if (partner.jobs.size() != 256) begin
      fail(ME, $sformatf("%0d tags open with every completion held, expected 256", partner.jobs.size()));
    end
    partner.hold_completions = 0;
    wait_requests(400, 5000, "traffic with tag 214 held");
    if (partner.held_jobs.size() != 1) begin
      fail(ME, $sformatf("%0d completions held for tag 214, expected 1", partner.held_jobs.size()));
    end
    partner.release_tag();
    wait_link(200);

    // Duplicate completion in the next slot: TAG
    partner.arm_dup = 1;
    wait_link(200);

    // Wrong read data: DATA with the OR of the eight differing words. Each fault waits for a
    // read completion, and its frame must be acknowledged before the next case replays.
    partner.arm_wrong_data = 1;
    wait_armed_fault("wrong data");

    // Wrong generation: TAG, the tag stays open until the right completion
    partner.arm_wrong_gen = 1;
    wait_armed_fault("wrong generation");

    // A write completion for a read request: TAG
    partner.arm_wrong_type = 1;
    wait_armed_fault("wrong type");

    // A partner replay that skips its second frame: ORDER, and a gap NAK
    partner.arm_skip_replay = 1;
    partner.arm_corrupt_new = 1;
    wait_link(400);

    // A request received in host role: TAG
    partner.arm_stray_request = 1;
    wait_link(200);
    records_expected = 6;
    check_log("checker records");

    // Error interrupt: status, enable, pin and write-one-to-clear
    rd(A_IRQ_STATUS, value);
    if (!value[I_ERROR]) begin
      fail(ME, "IRQ_STATUS.error not set after error records");
    end
    if (irq !== 1'b0) begin
      fail(ME, "irq high with IRQ_ENABLE 0");
    end
    wr(A_IRQ_ENABLE, 32'h1);
    wait_pclk(2);
    if (irq !== 1'b1) begin
      fail(ME, "irq low with IRQ_STATUS.error and its enable set");
    end
    wr(A_IRQ_STATUS, 32'h1);
    wait_pclk(2);
    expect_reg(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after write-one-to-clear");
    if (irq !== 1'b0) begin
      fail(ME, "irq still high after clearing IRQ_STATUS.error");
    end

    // 300 more records wrap the circular log
    partner.arm_stray_request = 300;
    records_expected = 306;
    wait_link(1000);
    if (partner.arm_stray_request != 0) begin
      fail(ME, "the partner could not send its stray requests");
    end
    snapshot(counts);
    expect_count(counts, C_ERRORS, 306, "ERRORS");
    stop_run("end of the checker run");
    check_log("log wrap");
  endtask

  // Power: ordered power-down and power-up in traffic, then a sudden loss
  task automatic test_power();
    logic [31:0] value;
    logic [63:0] record;
    real deadline;

    power_on(0);
    default_config();
    cfg_seed = 31'h5EED_0005;
    endless_scripts(0, 1);
    write_config();
    start_run("power run");
    tag_reuse_probe(16, "power run");
    wait_link(500);
    partner.arm_dup = 1;
    records_expected = 1;
    wait_link(300);
    check_log("before power-down");

    // Ordered power-down in mid-traffic: link idle throughout, no partial frame
    monitor.expect_running = 0;
    wait_link($urandom % 50);
    iso_req = 1'b1;
    deadline = $realtime + 3000.0 + cycles_ns(200);
    while (iso_ack !== 1'b1 && $realtime < deadline) begin
      @(posedge pclk);
    end
    if (iso_ack !== 1'b1) begin
      fail(ME, "no iso_ack after iso_req");
    end
    if (!monitor.tx_is_idle() || phy_tx_data !== '0 || phy_tx_sof !== 1'b0) begin
      fail(ME, "TX not at link idle with iso_ack high");
    end
    rd(A_STATUS, value);
    if (value[S_DOMAIN_ON] || value[S_LINK_UP]) begin
      fail(ME, $sformatf("STATUS %h with iso_ack high", value));
    end
    rd(A_IRQ_STATUS, value);
    if (value[I_FORCED]) begin
      fail(ME, "IRQ_STATUS.forced after an ordered power-down");
    end

    // Supply off after the ordered power-down; the log stays readable
    // A user expects no forced interrupt here, since the clamps were already closed
    pwr_good = 1'b0;
    wait_link(400);
    rd(A_IRQ_STATUS, value);
    if (value[I_FORCED]) begin
      fail(ME, "IRQ_STATUS.forced set by pwr_good falling after an ordered power-down");
    end
    if (phy_tx_data !== '0 || phy_tx_sof !== 1'b0) begin
      fail(ME, "TX not at link idle with VDD_SW off");
    end
    check_log("with VDD_SW off");

    // Power-up with CTRL.run still 1: a new run trains and carries traffic, once iso_req falls
    models_new_run();
    pwr_good = 1'b1;
    wait_pclk(40);
    rd(A_STATUS, value);
    if (value[S_DOMAIN_ON] || iso_ack !== 1'b1) begin
      fail(ME, "VDD_SW powered up while iso_req was still high");
    end
    iso_req = 1'b0;
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up");
    if (iso_ack !== 1'b0) begin
      fail(ME, "iso_ack high with the domain on");
    end
    wait_status(S_LINK_UP, 1, link_up_ns(), "link after power-up");
    monitor.expect_running = 1;
    wait_requests(500, 5000, "traffic after power-up");
    check_log("after power-up");

    // Sudden loss of pwr_good in mid-traffic, in a burst of error records: the clamps close
    // at once, and the log keeps whole records only
    partner.arm_stray_request = 60;
    wait_link(60 + $urandom % 40);
    monitor.expect_running = 0;
    monitor.exempt = 1;
    partner.exempt = 1;
    #(0.05 + 0.01 * ($urandom % 40));
    pwr_good = 1'b0;
    #0.05;
    if (phy_tx_data !== '0 || phy_tx_sof !== 1'b0) begin
      fail(ME, "TX not clamped at once when pwr_good fell");
    end
    wait_pclk(40);
    if (phy_tx_data !== '0 || phy_tx_sof !== 1'b0) begin
      fail(ME, "TX not at link idle after the loss of VDD_SW");
    end
    rd(A_IRQ_STATUS, value);
    if (!value[I_FORCED]) begin
      fail(ME, "IRQ_STATUS.forced not set by a sudden loss");
    end
    rd(A_STATUS, value);
    if (value[S_DOMAIN_ON]) begin
      fail(ME, "STATUS.domain_on after a sudden loss");
    end
    if (iso_ack !== 1'b1) begin
      fail(ME, "iso_ack low with the clamps closed and VDD_SW in reset");
    end
    wr(A_IRQ_STATUS, 32'h4);
    rd(A_IRQ_STATUS, value);
    if (value[I_FORCED]) begin
      fail(ME, "IRQ_STATUS.forced not cleared by writing 1 to it");
    end
    partner.arm_stray_request = 0;
    check_log_prefix(2, "records cut by a sudden loss");

    // Back up, new run
    models_new_run();
    pwr_good = 1'b1;
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after a sudden loss");
    monitor.exempt = 0;
    partner.exempt = 0;
    wait_status(S_LINK_UP, 1, link_up_ns(), "link after a sudden loss");
    monitor.expect_running = 1;
    wait_requests(500, 5000, "traffic after a sudden loss");
    stop_run("end of the power run");
    check_log("after a sudden loss");
  endtask

  // A link clock that stops or starts again takes effect at the next edge of the generator, so
  // a burst of n edges is exactly n rising edges
  task automatic link_burst(input int edges);
    link_clock_on = 1;
    wait_link(edges);
    link_clock_on = 0;
  endtask

  // Requests on the asynchronous pins change just after a pclk edge, so that every repeat of a
  // sequence meets clk_link in the same phase
  task automatic set_iso_req(input logic value);
    @(posedge pclk);
    #1.0;
    iso_req = value;
  endtask

  // A snapshot that cannot be answered: busy for 64 pclk cycles, then snap_error, COUNT unchanged
  task automatic snapshot_refused(input logic [31:0] counts [12], input string what);
    logic [31:0] value;
    longint start = pclk_cycles;
    wr(A_CNT_SNAP, 32'h1);
    rd(A_STATUS, value);
    if (!value[S_SNAP_BUSY]) begin
      fail(ME, $sformatf("%s: STATUS.snap_busy not set", what));
    end
    wait_status(S_SNAP_BUSY, 0, 1500.0, what);
    if (pclk_cycles - start < 64 || pclk_cycles - start > 80) begin
      fail(ME, $sformatf("%s: snap_busy fell %0d pclk cycles after the write, expected 64", what,
                         pclk_cycles - start));
    end
    rd(A_IRQ_STATUS, value);
    if (!value[I_SNAP_ERROR]) begin
      fail(ME, $sformatf("%s: IRQ_STATUS.snap_error not set", what));
    end
    wr(A_IRQ_STATUS, 32'h8);
    for (int c = 0; c < 12; c++) begin
      rd(A_COUNT + 16'(4 * c), value);
      if (value !== counts[c]) begin
        fail(ME, $sformatf("%s: COUNT[%0d] changed from %0d to %0d", what, c, counts[c], value));
      end
    end
  endtask

  // Ordered power-down with clk_link stopped after the given number of edges. Either the
  // power-down has finished, or the drain timeout closes the clamps and sets IRQ_STATUS.forced.
  // The domain is powered up again afterwards.
  task automatic parked_power_down(input int edges, output bit timed_out);
    logic [31:0] value;
    longint start;
    longint took;
    set_iso_req(1'b1);
    start = pclk_cycles;
    wait_link(edges);
    link_clock_on = 0;
    while (iso_ack !== 1'b1 && pclk_cycles - start < 400) begin
      @(posedge pclk);
    end
    took = pclk_cycles - start;
    timed_out = took >= 250;
    rd(A_IRQ_STATUS, value);
    if (iso_ack !== 1'b1 || took > 275) begin
      fail(ME, $sformatf("clk_link stopped %0d edges into a power-down: no iso_ack after %0d pclk cycles", edges,
                         took));
    end else if (timed_out && !value[I_FORCED]) begin
      fail(ME, $sformatf("clk_link stopped %0d edges into a power-down: drain timeout after %0d pclk cycles without IRQ_STATUS.forced",
                         edges, took));
    end else if (!timed_out && value[I_FORCED]) begin
      fail(ME, $sformatf("clk_link stopped %0d edges into a power-down: IRQ_STATUS.forced after an ordered power-down of %0d pclk cycles",
                         edges, took));
    end
    rd(A_STATUS, value);
    if (value[S_DOMAIN_ON] || phy_tx_data !== '0 || phy_tx_sof !== 1'b0) begin
      fail(ME, $sformatf("clk_link stopped %0d edges into a power-down: STATUS %h, TX %0s with iso_ack high", edges,
                         value, phy_tx_data === '0 && phy_tx_sof === 1'b0 ? "idle" : "not idle"));
    end
    wr(A_IRQ_STATUS, 32'h4);
    link_clock_on = 1;
    wait_link(50);
    set_iso_req(1'b0);
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after a stopped power-down");
  endtask

  // Power-up with clk_link stopped after the given number of edges, then iso_req. The ordered
  // power-down must follow wherever the power-up stood, with no forced closure.
  task automatic parked_power_up(input int edges, output bit opened);
    logic [31:0] value;
    set_iso_req(1'b0);
    wait_link(edges);
    link_clock_on = 0;
    wait_pclk(4);
    rd(A_STATUS, value);
    opened = value[S_DOMAIN_ON];
    iso_req = 1'b1;
    wait_pclk(10);
    link_clock_on = 1;
    wait_pclk(60);
    rd(A_IRQ_STATUS, value);
    if (iso_ack !== 1'b1 || value[I_FORCED]) begin
      fail(ME, $sformatf("iso_req with clk_link stopped %0d edges into a power-up: iso_ack %b, IRQ_STATUS %h", edges,
                         iso_ack, value));
    end
    rd(A_STATUS, value);
    if (value[S_DOMAIN_ON] || phy_tx_data !== '0 || phy_tx_sof !== 1'b0) begin
      fail(ME, $sformatf("iso_req with clk_link stopped %0d edges into a power-up: STATUS %h with iso_ack high",
                         edges, value));
    end
    wr(A_IRQ_STATUS, 32'h4);
  endtask

  // Clocks: late start, stopped clock with window accesses, drain timeout
  task automatic test_clocks();
    logic [31:0] value;
    logic [31:0] data;
    int status;
    int waits;
    longint start_pclk;
    real link_ns;
    real apb_ns;
    logic [31:0] counts [12];
    logic [31:0] later [12];
    longint start_link;
    int lower;
    int upper;
    int middle;
    int timeouts;
    bit outcome;

    minimum_reset_lengths(link_ns, apb_ns);

    // Link clock started late after power-up
    link_clock_on = 0;
    power_on(1);
    monitor.armed = 1;
    wait_pclk(40);
    rd(A_STATUS, value);
    if (value[S_LINK_CLOCK] || value[S_DOMAIN_ON] || !value[S_LINK_RESET]) begin
      fail(ME, $sformatf("STATUS %h with clk_link never started and link_rst_n low", value));
    end
    if (iso_ack !== 1'b1 || phy_tx_data !== '0 || phy_tx_sof !== 1'b0) begin
      fail(ME, $sformatf("iso_ack %b, TX sof %b data %0s before clk_link has started", iso_ack, phy_tx_sof,
                         phy_tx_data == '0 ? "0" : "nonzero"));
    end
    win_rd(A_LOG, data, status, waits);
    if (status != 1 || waits > 2) begin
      fail(ME, $sformatf("log read with the link side in reset: status %0d after %0d wait states", status, waits));
    end
    win_rd(A_LOG_PTR, data, status, waits);
    if (status != 1 || waits > 2) begin
      fail(ME, $sformatf("LOG_PTR read with the link side in reset: status %0d after %0d wait states", status, waits));
    end
    link_clock_on = 1;
    wait_link(20);
    #(link_ns);
    link_rst_n = 1'b1;
    partner.start();
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after a late link clock");
    rd(A_STATUS, value);
    if (!value[S_LINK_CLOCK] || value[S_LINK_RESET]) begin
      fail(ME, $sformatf("STATUS %h with clk_link running", value));
    end

    // Script words that tell two accesses apart
    script_put(0, 10, 64'hA1A1_0010_A0A0_0010);
    script_put(0, 11, 64'hB1B1_0011_B0B0_0011);

    // Log read with clk_link stopped: pslverr after the timeout, then at once
    link_clock_on = 0;
    wait_pclk(20);
    rd(A_STATUS, value);
    if (value[S_LINK_CLOCK]) begin
      fail(ME, "STATUS.link_clock 1 with clk_link stopped");
    end
    win_rd(A_LOG + 16'd8, data, status, waits);
    if (status != 1 || waits < 60 || waits > 70) begin
      fail(ME, $sformatf("log read with clk_link stopped: status %0d after %0d wait states", status, waits));
    end
    win_rd(A_LOG + 16'd16, data, status, waits);
    if (status != 1 || waits > 2) begin
      fail(ME, $sformatf("read after a timeout: status %0d after %0d wait states", status, waits));
    end
    win_rd(A_LOG_PTR, data, status, waits);
    if (status != 1 || waits > 2) begin
      fail(ME, $sformatf("LOG_PTR read after a timeout: status %0d after %0d wait states", status, waits));
    end

    // Restart clk_link around the timeout: a late answer must never complete a later access
    for (int offset = -3; offset <= 4; offset++) begin
      int first_status;
      int tries = 0;
      link_clock_on = 0;
      wait_pclk(30);
      fork
        begin
          int first_waits;
          win_rd(word_addr(0, 10), data, first_status, first_waits);
        end
        begin
          wait_pclk(2 + 64 + offset);
          link_clock_on = 1;
        end
      join
      if (first_status == 0 && data !== 32'hA0A0_0010) begin
        fail(ME, $sformatf("word 10 read as %h around a timeout", data));
      end
      do begin
        win_rd(word_addr(0, 11), data, status, waits);
        tries++;
      end while (status != 0 && tries < 20);
      if (status != 0 || data !== 32'hB0B0_0011) begin
        fail(ME, $sformatf("read after a timeout (offset %0d): status %0d data %h, expected b0b00011", offset,
                           status, data));
      end
      wait_link(40);
    end

    // After a timeout clk_link runs for a burst of 4 to 12 ns and stops again. Before the
    // handshake could return to idle the pclk side must see the answer and withdraw its request,
    // and clk_link must then see that, which takes longer than the burst. So the late answer is
    // discarded and every window access still ends with pslverr at once.
    for (int burst_ns = 4; burst_ns <= 12; burst_ns += 2) begin
      int tries = 0;
      int edges = int'(burst_ns / link_period) < 1 ? 1 : int'(burst_ns / link_period);
      link_clock_on = 0;
      wait_pclk(30);
      win_rd(word_addr(0, 10), data, status, waits);
      if (status != 1 || waits < 60 || waits > 70) begin
        fail(ME, $sformatf("read with clk_link stopped: status %0d after %0d wait states", status, waits));
      end
      link_burst(edges);
      wait_pclk(8);
      win_rd(word_addr(0, 11), data, status, waits);
      if (status != 1 || waits > 2) begin
        fail(ME, $sformatf("read after a burst of %0d link edges: status %0d after %0d wait states, expected pslverr at once",
                           edges, status, waits));
      end
      win_rd(A_LOG_PTR, data, status, waits);
      if (status != 1 || waits > 2) begin
        fail(ME, $sformatf("LOG_PTR read after a burst of %0d link edges: status %0d after %0d wait states", edges,
                           status, waits));
      end
      link_clock_on = 1;
      do begin
        win_rd(word_addr(0, 11), data, status, waits);
        tries++;
      end while (status != 0 && tries < 20);
      if (status != 0 || data !== 32'hB0B0_0011) begin
        fail(ME, $sformatf("read once clk_link runs again: status %0d data %h", status, data));
      end
    end

    // Counter snapshots with clk_link stopped: a second one after the first timed out, then one
    // after a burst that lets the late answer in. The run is stopped, so the counters stand still
    // and COUNT keeps its values however a snapshot ends.
    snapshot(counts);
    link_clock_on = 0;
    wait_pclk(20);
    snapshot_refused(counts, "snapshot with clk_link stopped");
    snapshot_refused(counts, "second snapshot with clk_link stopped");
    link_burst(int'(8.0 / link_period) < 1 ? 1 : int'(8.0 / link_period));
    wait_pclk(8);
    snapshot_refused(counts, "snapshot after a burst of link edges");
    link_clock_on = 1;
    wait_link(100);
    snapshot(later);
    rd(A_IRQ_STATUS, value);
    if (value[I_SNAP_ERROR]) begin
      fail(ME, "IRQ_STATUS.snap_error after a snapshot with clk_link running again");
    end
    for (int c = 0; c < 12; c++) begin
      if (later[c] !== counts[c]) begin
        fail(ME, $sformatf("COUNT[%0d] is %0d after a stopped run, was %0d", c, later[c], counts[c]));
      end
    end

    // Link clock stopped during a power-down: the drain timeout closes the clamps
    default_config();
    endless_scripts(0, 1);
    write_config();
    start_run("clock run");
    tag_reuse_probe(16, "clock run");
    wait_link(300);
    monitor.expect_running = 0;
    monitor.exempt = 1;
    partner.exempt = 1;
    link_clock_on = 0;
    wait_pclk(3);
    start_pclk = pclk_cycles;
    iso_req = 1'b1;
    while (iso_ack !== 1'b1 && pclk_cycles - start_pclk < 400) begin
      @(posedge pclk);
    end
    if (iso_ack !== 1'b1 || pclk_cycles - start_pclk < 250 || pclk_cycles - start_pclk > 275) begin
      fail(ME, $sformatf("iso_ack %b %0d pclk cycles after iso_req with clk_link stopped", iso_ack,
                         pclk_cycles - start_pclk));
    end
    if (phy_tx_data !== '0 || phy_tx_sof !== 1'b0) begin
      fail(ME, "TX not clamped after the drain timeout");
    end
    rd(A_IRQ_STATUS, value);
    if (!value[I_FORCED]) begin
      fail(ME, "IRQ_STATUS.forced not set by the drain timeout");
    end
    wr(A_IRQ_STATUS, 32'h4);
    models_new_run();
    link_clock_on = 1;
    wait_link(100);
    iso_req = 1'b0;
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after the drain timeout");
    monitor.exempt = 0;
    partner.exempt = 0;
    wait_status(S_LINK_UP, 1, link_up_ns(), "link after the drain timeout");
    monitor.expect_running = 1;
    wait_requests(300, 5000, "traffic after the drain timeout");
    stop_run("end of the clock run");

    // An ordered power-down with clk_link stopped in each of its last cycles. We measure the
    // whole sequence with the clock running, search for the shortest stop that lets it finish,
    // and stop earlier one edge at a time until six stops in a row have needed the drain timeout.
    set_iso_req(1'b1);
    start_link = link_cycles;
    while (iso_ack !== 1'b1 && link_cycles - start_link < 2000) begin
      @(posedge clk_link);
    end
    upper = int'(link_cycles - start_link);
    if (iso_ack !== 1'b1) begin
      fail(ME, "no iso_ack after iso_req with clk_link running");
    end
    set_iso_req(1'b0);
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after a power-down");
    lower = 0;
    while (upper - lower > 1) begin
      middle = (lower + upper) / 2;
      parked_power_down(middle, outcome);
      if (outcome) begin
        lower = middle;
      end else begin
        upper = middle;
      end
    end
    timeouts = 0;
    for (int edges = upper - 1; edges >= 0 && timeouts < 6; edges--) begin
      parked_power_down(edges, outcome);
      timeouts = outcome ? timeouts + 1 : 0;
    end
    note(ME, $sformatf("power-down finishes with clk_link stopped %0d edges after iso_req", upper));

    // iso_req during a power-up with clk_link stopped in each of its last cycles, found the same
    // way: the power-down follows from wherever the power-up stood
    set_iso_req(1'b1);
    start_pclk = pclk_cycles;
    while (iso_ack !== 1'b1 && pclk_cycles - start_pclk < 300) begin
      @(posedge pclk);
    end
    if (iso_ack !== 1'b1) begin
      fail(ME, "no iso_ack after iso_req");
    end
    set_iso_req(1'b0);
    start_link = link_cycles;
    while (iso_ack !== 1'b0 && link_cycles - start_link < 4000) begin
      @(posedge clk_link);
    end
    upper = int'(link_cycles - start_link);
    if (iso_ack !== 1'b0) begin
      fail(ME, "iso_ack still high after a power-up with clk_link running");
    end
    set_iso_req(1'b1);
    wait_pclk(60);
    lower = 0;
    while (upper - lower > 1) begin
      middle = (lower + upper) / 2;
      parked_power_up(middle, outcome);
      if (outcome) begin
        upper = middle;
      end else begin
        lower = middle;
      end
    end
    for (int edges = upper - 4; edges <= upper; edges++) begin
      parked_power_up(edges, outcome);
    end
    note(ME, $sformatf("clamps open with clk_link stopped %0d edges after iso_req fell", upper));
    set_iso_req(1'b0);
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after the stopped power-ups");

    // link_rst_n held: window accesses end with pslverr at once
    link_rst_n = 1'b0;
    #(link_ns);
    wait_status(S_LINK_RESET, 1, 200.0, "STATUS.link_reset");
    win_rd(word_addr(0, 10), data, status, waits);
    if (status != 1 || waits > 2) begin
      fail(ME, $sformatf("window read in link reset: status %0d after %0d wait states", status, waits));
    end
    win_rd(A_LOG_PTR, data, status, waits);
    if (status != 1 || waits > 2) begin
      fail(ME, $sformatf("LOG_PTR read in link reset: status %0d after %0d wait states", status, waits));
    end
    link_rst_n = 1'b1;
    wait_status(S_LINK_RESET, 0, 500.0, "STATUS.link_reset release");
    win_rd_ok(word_addr(0, 11) + 16'd4, data);
    if (data !== 32'hB1B1_0011) begin
      fail(ME, $sformatf("word 11 high reads %h after link reset", data));
    end
  endtask

  // Resets alone and together, at their minimum length, across a window transfer
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] data;
    logic [63:0] word;
    int status;
    int waits;
    real link_ns;
    real apb_ns;
    bit iso_seen;

    minimum_reset_lengths(link_ns, apb_ns);
    power_on(0);
    default_config();
    cfg_seed = 31'(seed * 104729);
    endless_scripts(0, 1);
    script_put(0, 200, 64'hC0DE_0200_5A5A_0200);
    script_put(0, 201, 64'hC0DE_0201_5A5A_0201);
    script_put(0, 202, 64'h0000_0202_0000_0202);
    script_put(0, 203, 64'hC0DE_0203_5A5A_0203);
    write_config();
    start_run("reset run");
    tag_reuse_probe(16, "reset run");
    wait_link(300 + $urandom % 300);
    partner.arm_dup = 1;
    records_expected = 1;
    wait_link(300);

    // link_rst_n alone in mid-traffic, a window access and PHY traffic right after it.
    // An asynchronous reset may cut a frame short, which the partner takes as a CRC error
    monitor.expect_running = 0;
    monitor.exempt = 1;
    partner.exempt = 1;
    #(0.01 * ($urandom % 100));
    link_rst_n = 1'b0;
    fork
      begin
        #(link_ns);
        @(posedge pclk);
        link_rst_n <= 1'b1;
        win_rd(word_addr(0, 200), data, status, waits);
      end
      models_after_link_reset();
    join
    records_expected = 0;
    partner.expected_records.delete();
    if (status == 0 && data !== 32'h5A5A_0200) begin
      fail(ME, $sformatf("window read right after link_rst_n: %h", data));
    end
    wait_status(S_LINK_UP, 1, link_up_ns(), "new run after link_rst_n");
    monitor.exempt = 0;
    partner.exempt = 0;
    monitor.expect_running = 1;
    expect_log_ptr(32'h0, "LOG_PTR after link_rst_n");
    expect_reg(A_THREAD_EN, 32'(cfg_threads), "THREAD_EN after link_rst_n");
    expect_reg(A_CTRL, 32'h1, "CTRL after link_rst_n");
    wait_requests(300, 5000, "traffic after link_rst_n");
    partner.arm_dup = 1;
    records_expected = 1;
    wait_link(300);

    // presetn alone in mid-traffic power-cycles the engine; an access right after it
    monitor.expect_running = 0;
    monitor.exempt = 1;
    partner.exempt = 1;
    #(0.01 * ($urandom % 100));
    presetn = 1'b0;
    #(apb_ns);
    @(posedge pclk);
    presetn <= 1'b1;
    apb.access(0, A_ID, '0, data, status, waits);
    if (status != 0 || data !== ID_VALUE || waits > 6) begin
      fail(ME, $sformatf("ID read right after presetn: status %0d data %h after %0d wait states", status, data,
                         waits));
    end
    iso_seen = iso_ack === 1'b1;
    for (int i = 0; i < 400 && !(iso_seen && iso_ack === 1'b0); i++) begin
      @(posedge pclk);
      iso_seen |= iso_ack === 1'b1;
    end
    if (!iso_seen || iso_ack !== 1'b0) begin
      fail(ME, "presetn did not power-cycle VDD_SW (iso_ack)");
    end
    wait_tx_idle(1000.0, "after presetn");
    wait_link(300);
    if (!monitor.tx_is_idle()) begin
      fail(ME, "TX not at link idle with CTRL.run reset to 0");
    end
    expect_reg(A_CTRL, 32'h0, "CTRL after presetn");
    expect_reg(A_THREAD_EN, 32'h0, "THREAD_EN after presetn");
    expect_reg(A_REPLAY_TIMEOUT, 32'd1024, "REPLAY_TIMEOUT after presetn");
    check_log("after presetn");
    monitor.exempt = 0;
    partner.exempt = 0;

    // link_rst_n swept across a window read, one link cycle at a time
    for (int offset = 0; offset < 100; offset++) begin
      fork
        win_rd(word_addr(0, 201) + 16'd4, data, status, waits);
        begin
          @(posedge pclk);
          wait_link(offset);
          link_rst_n = 1'b0;
          #(link_ns);
          link_rst_n = 1'b1;
        end
      join
      if (status == 3 || (status == 0 && data !== 32'hC0DE_0201)) begin
        fail(ME, $sformatf("read with link_rst_n %0d cycles into it: status %0d data %h", offset, status, data));
      end
      wait_status(S_LINK_RESET, 0, 500.0, "link reset release in the sweep");
      win_rd_ok(word_addr(0, 203), data);
      if (data !== 32'h5A5A_0203) begin
        fail(ME, $sformatf("word 203 reads %h after the reset at offset %0d", data, offset));
      end
    end

    // link_rst_n swept across a window write: the word is old or new, whole, and its neighbours keep theirs
    for (int offset = 0; offset < 100; offset += 3) begin
      logic [63:0] old_word = bank_words[0][202];
      logic [63:0] new_word = {32'hD0D0_0000 | 32'(offset), 32'hE0E0_0000 | 32'(offset)};
      win_wr_ok(word_addr(0, 202), new_word[31:0]);
      fork
        win_wr(word_addr(0, 202) + 16'd4, new_word[63:32], status, waits);
        begin
          @(posedge pclk);
          wait_link(offset);
          link_rst_n = 1'b0;
          #(link_ns);
          link_rst_n = 1'b1;
        end
      join
      wait_status(S_LINK_RESET, 0, 500.0, "link reset release in the write sweep");
      script_get(0, 202, word);
      if (status == 0 && word !== new_word) begin
        fail(ME, $sformatf("word 202 is %h after a write that completed, expected %h", word, new_word));
      end else if (word !== old_word && word !== new_word) begin
        fail(ME, $sformatf("word 202 is %h after a write cut by link_rst_n, expected %h or %h", word, old_word,
                           new_word));
      end
      bank_words[0][202] = word;

      // A write that lands on the wrong word writes both halves, so one half of the neighbour shows it
      win_rd_ok(word_addr(0, 201) + 16'd4, data);
      if (data !== bank_words[0][201][63:32]) begin
        fail(ME, $sformatf("word 201 high half changed to %h by a write cut by link_rst_n", data));
      end
    end

    // presetn swept across a window read, one pclk cycle at a time
    apb.abort_on_reset = 1;
    for (int offset = 0; offset < 12; offset++) begin
      fork
        win_rd(word_addr(0, 201), data, status, waits);
        begin
          @(posedge pclk);
          wait_pclk(offset);
          presetn = 1'b0;
          #(apb_ns);
          @(posedge pclk);
          presetn <= 1'b1;
        end
      join
      if (status == 0 && data !== 32'h5A5A_0201) begin
        fail(ME, $sformatf("read with presetn %0d cycles into it: %h", offset, data));
      end
      wait_pclk(1);
      apb.access(0, A_ID, '0, data, status, waits);
      if (status != 0 || data !== ID_VALUE) begin
        fail(ME, $sformatf("ID read after presetn at offset %0d: status %0d data %h", offset, status, data));
      end
      win_rd_ok(word_addr(0, 201), data);
      if (data !== 32'h5A5A_0201) begin
        fail(ME, $sformatf("word 201 reads %h after presetn at offset %0d", data, offset));
      end
    end

    // Both resets together, swept the same way
    for (int offset = 0; offset < 12; offset++) begin
      fork
        win_rd(word_addr(0, 200), data, status, waits);
        begin
          @(posedge pclk);
          wait_pclk(offset);
          presetn = 1'b0;
          link_rst_n = 1'b0;
          #(link_ns);
          @(posedge pclk);
          presetn <= 1'b1;
          link_rst_n <= 1'b1;
        end
      join
      if (status == 0 && data !== 32'h5A5A_0200) begin
        fail(ME, $sformatf("read with both resets %0d cycles into it: %h", offset, data));
      end
      wait_pclk(1);
      apb.access(0, A_ID, '0, data, status, waits);
      if (status != 0 || data !== ID_VALUE) begin
        fail(ME, $sformatf("ID read after both resets at offset %0d: status %0d data %h", offset, status, data));
      end
      wait_status(S_LINK_RESET, 0, 500.0, "link reset release after both resets");
      win_rd_ok(word_addr(0, 200), data);
      if (data !== 32'h5A5A_0200) begin
        fail(ME, $sformatf("word 200 reads %h after both resets at offset %0d", data, offset));
      end
    end
    apb.abort_on_reset = 0;
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after the presetn sweep");

    // A transfer begun during presetn completes after the release
    presetn = 1'b0;
    fork
      apb.access(0, A_ID, '0, data, status, waits);
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
    join
    if (status != 0 || data !== ID_VALUE || waits < 2) begin
      fail(ME, $sformatf("read begun in presetn: status %0d data %h after %0d wait states", status, data, waits));
    end
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after presetn");

    // Both resets together at their minimum length, at random moments of traffic
    for (int round = 0; round < 3; round++) begin
      int which = round == 0 ? 3 : 1 + $urandom % 3;
      default_config();
      endless_scripts(0, 0);
      cfg_seed = 31'($urandom);
      write_config();
      start_run("traffic before a reset");
      wait_link(200 + $urandom % 400);
      monitor.expect_running = 0;
      monitor.exempt = 1;
      partner.exempt = 1;
      #(0.01 * ($urandom % 100));
      if (which[0]) begin
        link_rst_n = 1'b0;
      end
      if (which[1]) begin
        presetn = 1'b0;
      end

      // The models start over during the link reset, whatever the clock periods. After presetn
      // alone run is 0, and the next start_run renews them.
      fork
        begin
          #(which[0] ? link_ns : apb_ns);
          link_rst_n = 1'b1;
          presetn = 1'b1;
        end
        if (which[0]) begin
          models_after_link_reset();
        end
      join
      wait_pclk(6);
      if (which[1]) begin
        wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after a reset");
        expect_reg(A_CTRL, 32'h0, "CTRL after presetn");
        default_config();
        endless_scripts(0, 0);
        cfg_seed = 31'($urandom);
        write_config();
        start_run("run after a reset");
      end else begin
        wait_status(S_LINK_UP, 1, link_up_ns(), "run after link_rst_n");
      end
      monitor.exempt = 0;
      partner.exempt = 0;
      monitor.expect_running = 1;
      wait_requests(100, 5000, "traffic after a reset");
      stop_run("end of a reset round");
    end
    records_expected = 0;
    partner.expected_records.delete();
    check_log("end of the reset run");

    // Test mode: the reset pins act without their synchronizers, and the clamps follow
    // pwr_good alone. A transfer begun during presetn completes in the first cycle after its
    // release, against four cycles through the synchronizer in functional mode.
    for (int mode = 1; mode >= 0; mode--) begin
      longint released;
      test_mode = 1'(mode);
      wait_pclk(8);
      presetn = 1'b0;
      fork
        apb.access(0, A_ID, '0, data, status, waits);
        begin
          #(apb_ns);
          @(posedge pclk);
          #1.0;
          presetn = 1'b1;
          released = pclk_cycles;
        end
      join
      if (status != 0 || data !== ID_VALUE || (mode == 1 && pclk_cycles - released > 1) ||
          (mode == 0 && pclk_cycles - released < 3)) begin
        fail(ME, $sformatf("read begun in presetn with test_mode %0d: status %0d data %h, %0d pclk cycles after the release",
                           mode, status, data, pclk_cycles - released));
      end
      if (mode == 1) begin
        pwr_good = 1'b0;
        wait_pclk(8);
        if (phy_tx_data !== '0 || phy_tx_sof !== 1'b0) begin
          fail(ME, "TX not at link idle with pwr_good low in test mode");
        end
        pwr_good = 1'b1;
        wait_pclk(8);
        test_mode = 1'b0;
        wr(A_IRQ_STATUS, 32'hF);
      end
      wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after presetn");
    end
  endtask

  // Restarts: the partner alone, then our end by link_rst_n, a power cycle and CTRL.run
  task automatic test_restart();
    logic [31:0] counts [12];
    real link_ns;
    real apb_ns;
    int held;
    real deadline;
    longint cycle_limit;
    longint starts_after;
    longint sequenced_after;
    longint completions_before;

    // A long flight time each way, so that frames sent before a reset of our end are still
    // arriving after the reset has ended
    minimum_reset_lengths(link_ns, apb_ns);
    flight = int'(link_ns / link_period) + 100;
    partner.timeout = 96 + 2 * flight;
    partner.turnaround = 400 + 2 * flight;
    power_on(0);
    default_config();
    cfg_seed = 31'h3E57_A127;
    endless_scripts(0, 1);

    // Acts on frame 40 of the run, and not again when the partner's restart numbers frames from 0
    cfg_fault[0] = {1'b1, 1'b0, 1'b0, 9'd300, 20'd40};
    write_config();
    start_run("restart run");
    tag_reuse_probe(16, "restart run");
    wait_link(500);

    // Partner holds its completions until the engine has all 256 tags open
    partner.hold_completions = 1;
    held = -1;
    deadline = $realtime + cycles_ns(5000);
    while (held != partner.jobs.size() && $realtime < deadline) begin
      held = partner.jobs.size();
      wait_link(300);
    end
    if (held != 256) begin
      fail(ME, $sformatf("%0d tags open with every completion held, expected 256", held));
    end

    // Partner restarts alone, after its own down time: our end trains again and closes its open tags
    partner.restart();
    partner.hold_completions = 0;
    wait_link(200);
    wait_requests(500, 5000, "traffic after the partner restarted");
    snapshot(counts);
    expect_count(counts, C_TAGS_LOST, held, "TAGS_LOST");
    expect_count(counts, C_LINK_UPS, 2, "LINK_UPS");

    // Partner restarts alone in full traffic. The requests on their way are lost with their
    // tags, and the engine's next requests skip exactly their seeds and script steps.
    partner.restart();
    wait_link(200);
    wait_requests(500, 5000, "traffic after the partner restarted in full traffic");
    snapshot(counts);
    note(ME, $sformatf("restart in full traffic: %0d tags lost, %0d seeds and %0d script steps skipped",
                       counts[C_TAGS_LOST] - held, partner.seeds_skipped, partner.steps_skipped));
    if (partner.seeds_skipped == 0 || partner.steps_skipped != partner.seeds_skipped ||
        partner.seeds_skipped > counts[C_TAGS_LOST] - held) begin
      fail(ME, $sformatf("restart in full traffic: %0d seeds and %0d script steps skipped, %0d tags lost",
                         partner.seeds_skipped, partner.steps_skipped, counts[C_TAGS_LOST] - held));
    end
    expect_count(counts, C_LINK_UPS, 3, "LINK_UPS");

    // Our end restarts through link_rst_n. The models start over once the last frame sent
    // before the reset has arrived, long before the down time ends.
    monitor.expect_running = 0;
    monitor.exempt = 1;
    partner.exempt = 1;
    link_rst_n = 1'b0;
    fork
      begin
        #(link_ns);
        link_rst_n = 1'b1;
      end
      models_after_link_reset();
    join
    wait_status(S_LINK_UP, 1, link_up_ns(), "run after link_rst_n");
    monitor.exempt = 0;
    partner.exempt = 0;
    monitor.expect_running = 1;
    wait_requests(500, 5000, "traffic after link_rst_n");
    snapshot(counts);
    expect_count(counts, C_LINK_UPS, 1, "LINK_UPS of the new run");
    expect_count(counts, C_TAGS_LOST, 0, "TAGS_LOST of the new run");

    // Our end restarts through a power cycle
    monitor.expect_running = 0;
    iso_req = 1'b1;
    deadline = $realtime + 3000.0 + cycles_ns(200);
    while (iso_ack !== 1'b1 && $realtime < deadline) begin
      @(posedge pclk);
    end
    if (iso_ack !== 1'b1) begin
      fail(ME, "no iso_ack after iso_req");
    end
    wait_link(flight + 4);
    models_new_run();
    iso_req = 1'b0;
    wait_status(S_LINK_UP, 1, link_up_ns(), "run after a power cycle");
    monitor.expect_running = 1;
    wait_requests(500, 5000, "traffic after a power cycle");

    // Our end restarts through CTRL.run, falling and rising again well within the down time
    stop_run("stop by CTRL.run");
    start_run("run again by CTRL.run");
    wait_requests(500, 5000, "traffic after CTRL.run");
    snapshot(counts);
    expect_count(counts, C_LINK_UPS, 1, "LINK_UPS after CTRL.run");

    // The tags left open by the stop close without a record and are not lost tags of this run
    expect_count(counts, C_TAGS_LOST, 0, "TAGS_LOST after a stop with tags open");
    expect_count(counts, C_ERRORS, 0, "ERRORS after a stop with tags open");
    stop_run("end of the host-role restarts");
    check_log("restart run");

    // Restart during the partner's training. Both ends start afresh, we in module role. The
    // moment the partner comes up and sends its first request, link_rst_n cuts our end, and the
    // partner's last start frames with seen 1 and that request are still on their way when the
    // reset ends. None of them may be taken: both ends come up again at 0 with new requests.
    wait_link(flight + 4);
    partner.stop();
    default_config();
    cfg_role = 1;
    write_config();
    models_new_run();
    partner.requests_left = 1;
    partner.start();
    wr(A_CTRL, {29'd0, cfg_bank, cfg_role, 1'b1});
    cycle_limit = link_cycles + 3000 + 4 * flight;
    while (!(partner.link_up() && partner.next_abs > 0) && link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    if (!(partner.link_up() && partner.next_abs > 0)) begin
      fail(ME, "restart case: the partner never came up to send its first request");
    end
    monitor.exempt = 1;
    partner.exempt = 1;
    link_rst_n = 1'b0;
    partner.pause_new = 1;
    partner.requests_left = 20;
    completions_before = partner.stat_completions_checked;
    #(link_ns);
    link_rst_n = 1'b1;
    starts_after = monitor.rx_starts_down;
    sequenced_after = monitor.rx_sequenced_down;

    // The partner stays up in its old session until our first start frame reaches it
    cycle_limit = link_cycles + 3000 + 4 * flight;
    while (partner.link_up() && link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    partner.pause_new = 0;
    monitor.exempt = 0;
    partner.exempt = 0;
    starts_after = monitor.rx_starts_down - starts_after;
    sequenced_after = monitor.rx_sequenced_down - sequenced_after;
    note(ME, $sformatf("restart case: %0d start frames with seen 1 and %0d sequenced frames arrived in the down time",
                       starts_after, sequenced_after));
    if (starts_after == 0 || sequenced_after == 0) begin
      fail(ME, "restart case: the partner's old start frames and request were not on their way after the reset");
    end
    wait_status(S_LINK_UP, 1, link_up_ns(), "module-role run after the restart case");
    monitor.expect_running = 1;
    cycle_limit = link_cycles + 4000 + 4 * flight;
    while ((partner.stat_completions_checked - completions_before < 20 || partner.outstanding.size() > 0) &&
           link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    wait_link(2 * flight + 100);
    snapshot(counts);
    if (partner.stat_completions_checked - completions_before != 20) begin
      fail(ME, $sformatf("restart case: %0d of 20 new requests completed",
                         partner.stat_completions_checked - completions_before));
    end
    expect_count(counts, C_RX_ACCEPTED, 20, "RX_ACCEPTED after the restart case");
    expect_count(counts, C_COMPLETIONS, 20, "COMPLETIONS after the restart case");
    expect_count(counts, C_LINK_UPS, 1, "LINK_UPS after the restart case");
    expect_count(counts, C_ERRORS, 0, "ERRORS after the restart case");
    stop_run("end of the restart run");
    check_log("restart case");
  endtask

  // Registers: reset values, access behaviour, refusals, windows, log pointer, snapshots, interrupts
  task automatic check_rw(input logic [15:0] addr, input logic [31:0] mask, input string name);
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (patterns[i]) begin
      wr(addr, patterns[i]);
      expect_reg(addr, patterns[i] & mask, name);
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [63:0] word;
    logic [31:0] counts [12];
    logic [31:0] later [12];
    int status;
    int waits;
    logic [15:0] unused [10] = '{16'h0030, 16'h0034, 16'h003C, 16'h00B0, 16'h00FC, 16'h0130, 16'h0200,
                                 16'h0FFC, 16'h2800, 16'hFFFC};
    logic [31:0] thread_mask;

    power_on(0);
    thread_mask = 32'((1 << thread_count) - 1);

    // Reset values
    expect_reg(A_ID, ID_VALUE, "ID");
    expect_reg(A_CTRL, 32'h0, "CTRL reset");
    // STATUS.done is left out: with no run its value is not defined
    rd(A_STATUS, value);
    if ((value & 32'h3D) != 32'h0C) begin
      fail(ME, $sformatf("STATUS %h after reset, expected domain_on and link_clock only", value));
    end
    expect_reg(A_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_reg(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_reg(A_THREAD_EN, 32'h0, "THREAD_EN reset");
    expect_reg(A_SEED, 32'h0, "SEED reset");
    expect_reg(A_REPLAY_TIMEOUT, 32'd1024, "REPLAY_TIMEOUT reset");
    expect_reg(A_FAULT_PERIOD, 32'h0, "FAULT_PERIOD reset");
    expect_reg(A_FAULT_CTRL, 32'h0, "FAULT_CTRL reset");
    // A write-only register reads 0, as an unused address does
    expect_reg(A_CNT_SNAP, 32'h0, "CNT_SNAP reads 0");
    expect_log_ptr(32'h0, "LOG_PTR reset");
    for (int i = 0; i < 8; i++) begin
      expect_reg(A_FAULT + 16'(4 * i), 32'h0, "FAULT reset");
      expect_reg(A_FORCE_NAK + 16'(4 * i), 32'h0, "FORCE_NAK reset");
    end
    for (int t = 0; t < 12; t++) begin
      expect_reg(A_THREAD_START + 16'(4 * t), 32'h0, "THREAD_START reset");
    end
    for (int c = 0; c < 12; c++) begin
      expect_reg(A_COUNT + 16'(4 * c), 32'h0, "COUNT reset");
    end

    // Read and write behaviour, field by field
    check_rw(A_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    check_rw(A_THREAD_EN, thread_mask, "THREAD_EN");
    check_rw(A_SEED, 32'h7FFF_FFFF, "SEED");
    check_rw(A_REPLAY_TIMEOUT, 32'hFFFF, "REPLAY_TIMEOUT");
    check_rw(A_FAULT_PERIOD, 32'hFFFF, "FAULT_PERIOD");
    check_rw(A_FAULT_CTRL, 32'h0001_01FF, "FAULT_CTRL");
    for (int i = 0; i < 8; i++) begin
      check_rw(A_FAULT + 16'(4 * i), 32'hDFFF_FFFF, "FAULT");
      check_rw(A_FORCE_NAK + 16'(4 * i), 32'h800F_FFFF, "FORCE_NAK");
    end
    // THREAD_START has all twelve entries, whatever the thread count
    for (int t = 0; t < 12; t++) begin
      check_rw(A_THREAD_START + 16'(4 * t), 32'hFF, "THREAD_START");
    end
    wr(A_CTRL, 32'h106);
    expect_reg(A_CTRL, 32'h6, "CTRL role and bank, log_clear reads 0");
    wr(A_CTRL, 32'h2);
    expect_reg(A_CTRL, 32'h2, "CTRL role");
    wr(A_CTRL, 32'h0);
    expect_reg(A_CTRL, 32'h0, "CTRL cleared");

    // Each register at its own address
    for (int i = 0; i < 8; i++) begin
      wr(A_FAULT + 16'(4 * i), 32'h8000_0000 | 32'(i + 1));
      wr(A_FORCE_NAK + 16'(4 * i), 32'h8000_0000 | 32'(i + 17));
    end
    for (int t = 0; t < 12; t++) begin
      wr(A_THREAD_START + 16'(4 * t), 32'(t + 100));
    end
    wr(A_SEED, 32'h1111);
    wr(A_REPLAY_TIMEOUT, 32'h2222);
    wr(A_FAULT_PERIOD, 32'h3333);
    wr(A_FAULT_CTRL, 32'h44);
    for (int i = 0; i < 8; i++) begin
      expect_reg(A_FAULT + 16'(4 * i), 32'h8000_0000 | 32'(i + 1), "FAULT after writing its neighbours");
      expect_reg(A_FORCE_NAK + 16'(4 * i), 32'h8000_0000 | 32'(i + 17), "FORCE_NAK after writing its neighbours");
      wr(A_FAULT + 16'(4 * i), 32'h0);
      wr(A_FORCE_NAK + 16'(4 * i), 32'h0);
    end
    for (int t = 0; t < 12; t++) begin
      expect_reg(A_THREAD_START + 16'(4 * t), 32'(t + 100), "THREAD_START after writing its neighbours");
    end
    expect_reg(A_SEED, 32'h1111, "SEED after its neighbours");
    expect_reg(A_REPLAY_TIMEOUT, 32'h2222, "REPLAY_TIMEOUT after its neighbours");
    expect_reg(A_FAULT_PERIOD, 32'h3333, "FAULT_PERIOD after its neighbours");
    expect_reg(A_FAULT_CTRL, 32'h44, "FAULT_CTRL after its neighbours");

    // Read-only registers and unused addresses
    wr(A_ID, 32'h0);
    expect_reg(A_ID, ID_VALUE, "ID after a write");
    wr(A_STATUS, 32'hFFFF_FFFF);
    wr(A_LOG_PTR, 32'hFFFF_FFFF);
    expect_log_ptr(32'h0, "LOG_PTR after a write");
    wr(A_COUNT + 16'd12, 32'hFFFF_FFFF);
    expect_reg(A_COUNT + 16'd12, 32'h0, "COUNT after a write");
    foreach (unused[i]) begin
      wr(unused[i], 32'hFFFF_FFFF);
      expect_reg(unused[i], 32'h0, "unused address");
    end
    rd(A_IRQ_STATUS, value);
    if (value != 0) begin
      fail(ME, $sformatf("IRQ_STATUS %h after register writes", value));
    end

    // Script windows: both halves, both banks, the last word
    script_put(0, 0, 64'h0123_4567_89AB_CDEF);
    script_put(0, 255, 64'hFEDC_BA98_7654_3210);
    script_put(1, 0, 64'h1357_9BDF_0246_8ACE);
    script_put(1, 255, 64'h8000_0001_7FFF_FFFE);
    script_put(0, 2, 64'h2222_2222_2222_2222);
    script_put(0, 3, 64'h3333_3333_3333_3333);
    script_put(0, 4, 64'h4444_4444_4444_4444);
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 256; w++) begin
        if (w == 0 || w == 255 || (b == 0 && w >= 2 && w <= 4)) begin
          script_get(b[0], w, word);
          if (word !== bank_words[b][w]) begin
            fail(ME, $sformatf("bank %0d word %0d reads %h, expected %h", b, w, word, bank_words[b][w]));
          end
        end
      end
    end

    // The low half waits in the holding register until the high half is written
    win_wr_ok(word_addr(0, 2), 32'hAAAA_0002);
    win_rd_ok(word_addr(0, 2), data);
    if (data !== 32'h2222_2222) begin
      fail(ME, $sformatf("low half changed to %h before its high half was written", data));
    end
    win_wr_ok(word_addr(0, 2) + 16'd4, 32'hBBBB_0002);
    script_get(0, 2, word);
    if (word !== 64'hBBBB_0002_AAAA_0002) begin
      fail(ME, $sformatf("word 2 is %h after both halves were written", word));
    end

    // One holding register: a high-half write takes the last low half written
    win_wr_ok(word_addr(0, 3), 32'hCCCC_0003);
    win_wr_ok(word_addr(0, 4) + 16'd4, 32'hDDDD_0004);
    script_get(0, 4, word);
    if (word !== 64'hDDDD_0004_CCCC_0003) begin
      fail(ME, $sformatf("word 4 is %h, expected its low half from the holding register", word));
    end
    script_get(0, 3, word);
    if (word !== 64'h3333_3333_3333_3333) begin
      fail(ME, $sformatf("word 3 changed to %h by a low-half write alone", word));
    end
    bank_words[0][2] = 64'hBBBB_0002_AAAA_0002;
    bank_words[0][4] = 64'hDDDD_0004_CCCC_0003;

    // The log window refuses writes
    log_get(5, word);
    win_wr(A_LOG + 16'd40, 32'h1234_5678, status, waits);
    if (status != 1) begin
      fail(ME, $sformatf("write to the log window: status %0d, expected pslverr", status));
    end
    win_wr(A_LOG + 16'd44, 32'h1234_5678, status, waits);
    if (status != 1) begin
      fail(ME, $sformatf("write to the log window: status %0d, expected pslverr", status));
    end
    begin
      logic [63:0] again;
      log_get(5, again);
      if (again !== word) begin
        fail(ME, "log word changed by a refused write");
      end
    end
    win_rd_ok(A_LOG + 16'h07FC, data);

    // Configuration is refused while CTRL.run is 1
    default_config();
    endless_scripts(0, 1);
    write_config();
    start_run("register run");
    tag_reuse_probe(16, "register run");
    wr_refused(A_THREAD_EN, 32'h1);
    wr_refused(A_SEED, 32'h77);
    wr_refused(A_REPLAY_TIMEOUT, 32'h77);
    wr_refused(A_FAULT_PERIOD, 32'h7);
    wr_refused(A_FAULT_CTRL, 32'h7);
    wr_refused(A_FAULT + 16'd4, 32'h8000_0003);
    wr_refused(A_FORCE_NAK + 16'd8, 32'h8000_0003);
    wr_refused(A_THREAD_START + 16'd4, 32'h55);

    // CTRL holds run as well as configuration: only a write that changes role or bank is refused
    wr_refused(A_CTRL, 32'h5);
    expect_reg(A_THREAD_EN, 32'(cfg_threads), "THREAD_EN after a refused write");
    expect_reg(A_SEED, 32'(cfg_seed), "SEED after a refused write");
    expect_reg(A_REPLAY_TIMEOUT, 32'd1024, "REPLAY_TIMEOUT after a refused write");
    expect_reg(A_FAULT_PERIOD, 32'h0, "FAULT_PERIOD after a refused write");
    expect_reg(A_FAULT_CTRL, 32'h0, "FAULT_CTRL after a refused write");
    expect_reg(A_FAULT + 16'd4, 32'h0, "FAULT after a refused write");
    expect_reg(A_FORCE_NAK + 16'd8, 32'h0, "FORCE_NAK after a refused write");
    expect_reg(A_THREAD_START + 16'd4, 32'(cfg_start[1]), "THREAD_START after a refused write");
    expect_reg(A_CTRL, 32'h1, "CTRL after a refused bank change");
    wr(A_IRQ_ENABLE, 32'h0);

    // Script banks while running: the active one refuses writes, both can be read
    win_wr(word_addr(0, 0) + 16'd4, 32'hDEAD_BEEF, status, waits);
    if (status != 1) begin
      fail(ME, $sformatf("write to the active bank while running: status %0d", status));
    end
    script_get(0, 0, word);
    if (word !== bank_words[0][0]) begin
      fail(ME, $sformatf("active bank word 0 is %h after a refused write", word));
    end
    script_put(1, 7, 64'h7777_0007_7777_0007);
    script_get(1, 7, word);
    if (word !== 64'h7777_0007_7777_0007) begin
      fail(ME, $sformatf("inactive bank word 7 is %h after a write while running", word));
    end

    // LOG_PTR counts records; log_clear restarts it while running
    partner.arm_stray_request = 3;
    records_expected = 3;
    wait_link(300);
    check_log("three records");
    wr(A_CTRL, 32'h101);
    expect_log_ptr(32'h0, "LOG_PTR after log_clear");
    expect_reg(A_CTRL, 32'h1, "CTRL after log_clear");
    partner.expected_records.delete();
    partner.arm_stray_request = 2;
    records_expected = 2;
    wait_link(300);
    check_log("records after log_clear");

    // Snapshot with VDD_SW on
    snapshot(counts);
    expect_count(counts, C_LINK_UPS, 1, "LINK_UPS");
    expect_count(counts, C_ERRORS, 5, "ERRORS");
    if (counts[C_UP_CYCLES] < 500 || counts[C_TX_FRAMES] < 100) begin
      fail(ME, $sformatf("UP_CYCLES %0d, TX_FRAMES %0d after a run", counts[C_UP_CYCLES], counts[C_TX_FRAMES]));
    end

    // log_clear while a record arrives in every frame slot, once in each phase of our slots
    // against the partner's: LOG_PTR counts from the clear, and the words from 0 hold the newest
    // records, each whole
    for (int attempt = 0; attempt < 2; attempt++) begin
      logic [31:0] pointer;
      int held;
      int total;
      partner.expected_records.delete();
      partner.arm_stray_request = 40;
      wait_link(40);
      wr(A_CTRL, 32'h101);
      wait_link(150);
      rd_log_ptr(pointer);
      held = pointer[31:16];
      total = partner.expected_records.size();
      if (total != 40 || held == 0 || held >= total || pointer[7:0] != 8'(held)) begin
        fail(ME, $sformatf("LOG_PTR %h after log_clear amid %0d records", pointer, total));
      end else begin
        for (int r = 0; r < held; r++) begin
          log_get(r, word);
          if (word !== partner.expected_records[total - held + r]) begin
            fail(ME, $sformatf("log word %0d is %h after log_clear amid records, expected %h", r, word,
                               partner.expected_records[total - held + r]));
          end
        end
      end
      partner.arm_slip = 1;
      wait_link(20);
    end
    stop_run("end of the register run");
    snapshot(counts);

    // Snapshot with VDD_SW off: snap_error after 64 pclk cycles, COUNT unchanged
    iso_req = 1'b1;
    wait_pclk(300);
    if (iso_ack !== 1'b1) begin
      fail(ME, "no iso_ack");
    end
    wr(A_CNT_SNAP, 32'h1);
    rd(A_STATUS, value);
    if (!value[S_SNAP_BUSY]) begin
      fail(ME, "STATUS.snap_busy not set by a snapshot with VDD_SW off");
    end

    // A second write while busy is ignored: it must not restart the 64 cycles
    wait_pclk(25);
    wr(A_CNT_SNAP, 32'h1);
    wait_pclk(20);
    rd(A_STATUS, value);
    if (!value[S_SNAP_BUSY]) begin
      fail(ME, "snapshot with VDD_SW off ended before 64 pclk cycles");
    end
    wait_pclk(20);
    rd(A_STATUS, value);
    if (value[S_SNAP_BUSY]) begin
      fail(ME, "snapshot with VDD_SW off still busy after 75 pclk cycles");
    end
    for (int c = 0; c < 12; c++) begin
      rd(A_COUNT + 16'(4 * c), later[c]);
      if (later[c] !== counts[c]) begin
        fail(ME, $sformatf("COUNT[%0d] changed by a failed snapshot", c));
      end
    end

    // Interrupt: status, enable, pin, write-one-to-clear
    rd(A_IRQ_STATUS, value);
    if (!value[I_SNAP_ERROR] || value !== 32'h9) begin
      fail(ME, $sformatf("IRQ_STATUS %h, expected error and snap_error", value));
    end
    if (irq !== 1'b0) begin
      fail(ME, "irq high with IRQ_ENABLE 0");
    end
    wr(A_IRQ_ENABLE, 32'h8);
    wait_pclk(2);
    if (irq !== 1'b1) begin
      fail(ME, "irq low with snap_error enabled");
    end
    wr(A_IRQ_STATUS, 32'h6);
    expect_reg(A_IRQ_STATUS, 32'h9, "IRQ_STATUS after clearing bits that were 0");
    wr(A_IRQ_STATUS, 32'h8);
    wait_pclk(2);
    expect_reg(A_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing snap_error");
    if (irq !== 1'b0) begin
      fail(ME, "irq high after clearing the enabled status bit");
    end
    wr(A_IRQ_ENABLE, 32'h1);
    wait_pclk(2);
    if (irq !== 1'b1) begin
      fail(ME, "irq low with error enabled");
    end
    wr(A_IRQ_STATUS, 32'h1);
    wait_pclk(2);
    if (irq !== 1'b0) begin
      fail(ME, "irq high after clearing the error bit");
    end

    // Back on; STATUS.link_reset follows link_rst_n
    iso_req = 1'b0;
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up");
    link_rst_n = 1'b0;
    wait_status(S_LINK_RESET, 1, 200.0, "STATUS.link_reset");
    #(50.0);
    link_rst_n = 1'b1;
    wait_status(S_LINK_RESET, 0, 500.0, "STATUS.link_reset release");
    records_expected = 0;
    partner.expected_records.delete();
    check_log("after link_rst_n");
  endtask

  // Scripts: random runs with strides, wraps, loops and enables, checked request by request.
  // Thread 0 always loops three times or more. The request count of the enabled threads is
  // worked out here from the words, apart from the partner's interpreter.
  int script_requests = 0;

  task automatic random_scripts(input bit bank, input logic [11:0] enables);
    clear_bank(bank);
    cfg_threads = enables & 12'((1 << thread_count) - 1);
    script_requests = 0;
    for (int t = 0; t < thread_count; t++) begin
      int first = (20 * t + 250) % 256;
      int words = 2 + $urandom % 4;
      int loop_at = t == 0 || $urandom % 2 == 0 ? words : -1;
      int passes = t == 0 || $urandom % 3 != 0 ? 3 + $urandom % 6 : 1 + $urandom % 2;
      int head = 0;
      int body = 0;
      for (int k = 0; k < words; k++) begin
        logic [39:0] line = k == 1 ? 40'hFF_FFFF_FFFF - 40'($urandom % 64) : {8'h00, 32'($urandom)};
        int count = $urandom % 12;
        bank_words[bank][(first + k) % 256] = script_word($urandom % 2 == 0 ? OP_READ : OP_WRITE,
                                                          count, $urandom % 64, line);
        if (k == 0) begin
          head += count + 1;
        end else begin
          body += count + 1;
        end
      end
      if (loop_at >= 0) begin
        bank_words[bank][(first + loop_at) % 256] = loop_word(passes, (first + 1) % 256);
        bank_words[bank][(first + loop_at + 1) % 256] = script_word(OP_END, 0, 0, 0);
        body *= passes + 1;
      end else begin
        bank_words[bank][(first + words) % 256] = script_word(OP_END, 0, 0, 0);
      end
      if (cfg_threads[t]) begin
        script_requests += head + body;
      end
      cfg_start[t] = 8'(first);
      for (int k = 0; k < 8; k++) begin
        script_put(bank, (first + k) % 256, bank_words[bank][(first + k) % 256]);
      end
    end
  endtask

  task automatic scripted_run(input bit bank, input logic [11:0] enables, input string what);
    logic [31:0] value;
    logic [31:0] counts [12];
    longint total = 0;
    longint received;

    default_config();
    cfg_bank = bank;
    cfg_seed = 31'($urandom);
    random_scripts(bank, enables);
    write_config();
    wr(A_IRQ_STATUS, 32'hF);
    received = partner.stat_requests_accepted;
    start_run(what);
    rd(A_STATUS, value);
    if (value[S_DONE]) begin
      fail(ME, $sformatf("%s: STATUS.done right after the link came up", what));
    end
    wait_done(30000, what);
    void'(partner.scripts_finished());
    for (int t = 0; t < 12; t++) begin
      total += partner.script_issued[t];
    end
    received = partner.stat_requests_accepted - received;
    if (received != script_requests || total != script_requests) begin
      fail(ME, $sformatf("%s: %0d requests received and %0d followed by the partner, the scripts issue %0d", what,
                         received, total, script_requests));
    end
    note(ME, $sformatf("%s: %0d requests from threads %h", what, total, cfg_threads));
    rd(A_IRQ_STATUS, value);
    if (!value[I_DONE]) begin
      fail(ME, $sformatf("%s: IRQ_STATUS.done not set", what));
    end
    wr(A_IRQ_ENABLE, 32'h2);
    wait_pclk(2);
    if (irq !== 1'b1) begin
      fail(ME, $sformatf("%s: irq low with done enabled", what));
    end
    wr(A_IRQ_STATUS, 32'h2);
    wait_pclk(2);
    if (irq !== 1'b0) begin
      fail(ME, $sformatf("%s: irq high after clearing done", what));
    end
    wr(A_IRQ_ENABLE, 32'h0);
    snapshot(counts);
    expect_count(counts, C_TX_FRAMES, script_requests, "TX_FRAMES");
    expect_count(counts, C_COMPLETIONS, script_requests, "COMPLETIONS");
    expect_count(counts, C_RX_ACCEPTED, script_requests, "RX_ACCEPTED");
    expect_count(counts, C_ERRORS, 0, "ERRORS");
    expect_count(counts, C_NAKS_SENT, 0, "NAKS_SENT");
    expect_count(counts, C_LINK_UPS, 1, "LINK_UPS");
    stop_run(what);
  endtask

  task automatic test_scripts();
    power_on(0);
    scripted_run(1, 12'hFFB, "scripts from bank 1, thread 2 disabled");
    scripted_run(0, 12'hFFF, "scripts from bank 0, every thread");
    scripted_run(1, 12'h005 | 12'($urandom), "scripts from bank 1, random threads");
    check_log("scripts");

    // Endless scripts, for the tag reuse that the short random ones may never reach
    default_config();
    endless_scripts(0, 1);
    write_config();
    start_run("endless scripts");
    tag_reuse_probe(16, "endless scripts");
    stop_run("end of the endless scripts");
  endtask

  // Protocol cases: ACK during a timer replay, a start frame while the window spans the wrap,
  // a NAK overtaken by an accept, a duplicate completion, and NAKs on dropped frames
  task automatic wait_partner_cycle(input longint target);
    while (longint'(partner.cycle) < target) begin
      @(posedge clk_link);
    end
  endtask

  task automatic test_protocol();
    logic [31:0] counts [12];
    longint cycle_limit;
    longint rewinds_start;
    longint replays_start;
    int last;
    longint period;
    longint target;
    longint cutoff;
    longint resumed;
    longint reached;
    bit replayed;
    longint nak_cycle;
    int repeats;
    int total;
    int phase [2];
    longint latency [2] = '{-1, -1};

    power_on(0);

    // Our start frames' ack fields are junk throughout: frees or rewinds if they were taken
    partner.start_ack_junk = 1;
    partner.log_engine = 1;

    // ACK during a timer replay. Sixteen requests, the partner accepts them but acknowledges
    // none, and the timer replays from 0 every REPLAY_TIMEOUT cycles. An ACK for 11 arrives as a
    // replay from 0 starts: old frames may leave for 12 cycles after its beat 1, then the replay
    // goes on from 12.
    default_config();
    cfg_seed = 31'h0DD5_EED1;
    cfg_timeout = 16'd40;
    bank_words[0][0] = script_word(OP_READ, 15, 1, 40'h3000);
    bank_words[0][1] = script_word(OP_END, 0, 0, 0);
    load_bank(0, 0, 1);
    cfg_threads = 12'h1;
    write_config();
    partner.ack_hold_at = 0;
    partner.engine_log.delete();
    rewinds_start = partner.stat_engine_rewinds;
    replays_start = partner.stat_engine_replays;
    last = partner.rewind_cycles.size();
    start_run("timer replay run");
    cycle_limit = link_cycles + 2000;
    while (partner.rewind_cycles.size() < last + 2 && link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    last = partner.rewind_cycles.size() - 1;
    if (last < 1 || partner.rewind_positions[last] != 0 || partner.rewind_positions[last-1] != 0) begin
      fail(ME, "timer replay case: no two timer replays from frame 0");
      return;
    end
    period = partner.rewind_cycles[last] - partner.rewind_cycles[last-1];

    // An ACK for frame 16, which has never been sent, lies outside the window of 16 frames and
    // is ignored: the timer still replays from 0 one period after the last replay
    partner.arm_ack_number = 16;
    cycle_limit = link_cycles + 2 * period + 100;
    while (partner.rewind_cycles.size() < last + 2 && link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    if (partner.arm_ack_number >= 0 || partner.rewind_cycles.size() < last + 2) begin
      fail(ME, "timer replay case: no timer replay after an ACK for a frame never sent");
      return;
    end
    last++;
    if (partner.rewind_positions[last] != 0 || partner.rewind_cycles[last] - partner.rewind_cycles[last-1] < period - 2 ||
        partner.rewind_cycles[last] - partner.rewind_cycles[last-1] > period + 2) begin
      fail(ME, $sformatf("timer replay case: after an ACK for frame 16 the replay came from %0d after %0d cycles",
                         partner.rewind_positions[last], partner.rewind_cycles[last] - partner.rewind_cycles[last-1]));
    end
    target = partner.rewind_cycles[last] + period;
    partner.ack_switch_to = 12;
    partner.ack_switch_cycle = target - 3;
    wait_partner_cycle(target + 200);
    cutoff = partner.ack_switch_done + 15;
    replayed = 0;
    foreach (partner.rewind_cycles[i]) begin
      replayed |= partner.rewind_positions[i] == 0 && partner.rewind_cycles[i] >= target - 2 &&
                  partner.rewind_cycles[i] <= target + 2;
    end
    if (!replayed) begin
      fail(ME, $sformatf("timer replay case: no replay from 0 at cycle %0d, one period of %0d after the last", target,
                         period));
    end
    resumed = -1;
    reached = -1;
    foreach (partner.engine_log[i]) begin
      automatic longint position = partner.engine_log[i].position;
      automatic longint seen_at = partner.engine_log[i].cycle;
      if (position < 0 || seen_at < target - 2) begin
        continue;
      end
      if (seen_at > cutoff && position < 12) begin
        fail(ME, $sformatf("timer replay case: frame %0d sent %0d cycles after ACK 11 reached the RX pins",
                           position, seen_at - 2 - partner.ack_switch_done));
      end
      if (position < 12 && seen_at <= cutoff && position > reached) begin
        reached = position;
      end
      if (position >= 12 && resumed < 0) begin
        resumed = position;
      end
    end
    note(ME, $sformatf("timer replay case: rewinds every %0d cycles, replay reached %0d before ACK 11, went on at %0d",
                       period, reached, resumed));
    if (resumed != 12) begin
      fail(ME, $sformatf("timer replay case: after ACK 11 the replay went on at %0d, expected 12", resumed));
    end
    partner.ack_hold_at = -1;
    wait_done(4000, "timer replay run");
    snapshot(counts);
    expect_count(counts, C_TX_FRAMES, 16, "TX_FRAMES");
    expect_count(counts, C_COMPLETIONS, 16, "COMPLETIONS");
    expect_count(counts, C_ERRORS, 0, "ERRORS");
    expect_count(counts, C_TIMEOUTS, partner.stat_engine_rewinds - rewinds_start, "TIMEOUTS");
    expect_count(counts, C_TX_REPLAYS, partner.stat_engine_replays - replays_start, "TX_REPLAYS");
    expect_count(counts, C_LINK_UPS, 1, "LINK_UPS");
    stop_run("end of the timer replay run");

    // Start frames while the window spans the wrap. The partner accepts everything but holds its
    // ACK at 4089, so the window runs from 4090 past 4095. Start frames with seen 1 carry the
    // usual ACK 4095, an ACK near the newest frame and a NAK for 4093: none may free or rewind
    // anything, so a later NAK for 4090 still replays from 4090.
    default_config();
    cfg_seed = 31'h7A5_0FF1;
    repeats = (4300 + 4 * thread_count - 1) / (4 * thread_count);
    finite_scripts(0, repeats - 1);
    total = 4 * thread_count * repeats;
    write_config();
    partner.engine_log.delete();
    start_run("wrap run");
    tag_reuse_probe(16, "wrap run");
    cycle_limit = link_cycles + 12000;
    while (partner.expect_abs < 4000 && link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    partner.ack_hold_at = 4090;
    cycle_limit = link_cycles + 2000;
    while (partner.engine_fn < 4096 + 12 && link_cycles < cycle_limit) begin
      @(posedge clk_link);
    end
    if (partner.engine_fn < 4096 + 12 || partner.expect_abs < 4090) begin
      fail(ME, $sformatf("wrap case: the engine reached only frame %0d", partner.engine_fn));
    end
    partner.start_ack[2] = 12'd4095;
    partner.start_nak[2] = 0;
    partner.start_ack[1] = 12'(partner.engine_fn - 2);
    partner.start_nak[1] = 0;
    partner.start_ack[0] = 12'd4093;
    partner.start_nak[0] = 1;
    partner.arm_start_seen = 3;
    wait_link(60);
    nak_cycle = partner.cycle;
    partner.arm_nak_abs = 4090;
    wait_link(60);
    replayed = 0;
    foreach (partner.engine_log[i]) begin
      replayed |= partner.engine_log[i].position == 4090 && !partner.engine_log[i].first &&
                  partner.engine_log[i].cycle > nak_cycle && partner.engine_log[i].cycle <= nak_cycle + 40;
    end
    if (!replayed) begin
      fail(ME, "wrap case: the NAK for 4090 after start frames with seen 1 did not replay 4090");
    end
    partner.ack_hold_at = -1;
    wait_done(30000, "wrap run");
    snapshot(counts);
    expect_count(counts, C_TX_FRAMES, total, "TX_FRAMES of the wrap run");
    expect_count(counts, C_COMPLETIONS, total, "COMPLETIONS of the wrap run");
    expect_count(counts, C_ERRORS, 0, "ERRORS of the wrap run");
    expect_count(counts, C_LINK_UPS, 1, "LINK_UPS of the wrap run");
    expect_count(counts, C_TAGS_LOST, 0, "TAGS_LOST of the wrap run");
    stop_run("end of the wrap run");

    // A NAK overtaken by an accept, in both phases of our receive frames against our transmit
    // slots: an idle frame with a CRC error, then the completion at E in the next slot. The NAK
    // for E still leaves within 12 cycles, the next frame carries ACK E, and the partner's
    // replay of E is dropped as a duplicate, with no record.
    default_config();
    cfg_seed = 31'h1B2C_3D4F;
    repeats = (1200 + 4 * thread_count - 1) / (4 * thread_count);
    finite_scripts(0, repeats - 1);
    total = 4 * thread_count * repeats;
    write_config();
    start_run("overtaken NAK run");
    wait_link(300);
    for (int attempt = 0; attempt < 2; attempt++) begin
      partner.engine_log.delete();
      partner.bad_idle_resent = 0;
      partner.bad_idle_paired = 0;
      partner.arm_bad_idle = 1;
      cycle_limit = link_cycles + 1000;
      while ((partner.arm_bad_idle || partner.bad_idle_next) && link_cycles < cycle_limit) begin
        @(posedge clk_link);
      end
      wait_link(80);
      phase[attempt] = int'(((partner.bad_idle_cycle - monitor.tx_beat0_cycle) % 2 + 2) % 2);
      if (!partner.bad_idle_paired) begin
        fail(ME, "overtaken NAK case: the completion did not follow the bad idle frame in the next slot");
      end
      begin
        automatic logic [11:0] number = partner.bad_idle_number[11:0];
        int at = -1;
        foreach (partner.engine_log[i]) begin
          if (at < 0 && partner.engine_log[i].nak && partner.engine_log[i].ack == number &&
              partner.engine_log[i].cycle > partner.bad_idle_cycle) begin
            at = i;
          end
        end
        if (at >= 0) begin
          latency[attempt] = partner.engine_log[at].cycle - 2 - (partner.bad_idle_cycle + 1);
        end
        if (at < 0) begin
          fail(ME, $sformatf("overtaken NAK case: no NAK for %0d", number));
        end else if (at + 1 >= partner.engine_log.size() || partner.engine_log[at+1].nak ||
                     partner.engine_log[at+1].ack != number) begin
          fail(ME, $sformatf("overtaken NAK case: the frame after the NAK for %0d does not carry ACK %0d", number,
                             number));
        end
      end
      if (!partner.bad_idle_resent) begin
        fail(ME, "overtaken NAK case: the partner never replayed the frame at E");
      end
      partner.arm_slip = 1;
      wait_link(40);
    end
    note(ME, $sformatf("overtaken NAK case: NAK %0d and %0d cycles after beat 1 in receive phases %0d and %0d",
                       latency[0], latency[1], phase[0], phase[1]));
    if (phase[0] == phase[1]) begin
      fail(ME, "overtaken NAK case: both attempts in the same receive phase");
    end

    // Duplicate completion in the next slot: TAG, and COMPLETIONS counts the completion once
    partner.arm_dup = 1;
    records_expected = 1;
    wait_link(200);
    if (partner.dup_gap != 2) begin
      fail(ME, $sformatf("duplicate case: the duplicate followed its completion after %0d cycles, not in the next slot",
                         partner.dup_gap));
    end
    wait_done(20000, "overtaken NAK run");
    snapshot(counts);
    expect_count(counts, C_TX_FRAMES, total, "TX_FRAMES of the overtaken NAK run");
    expect_count(counts, C_COMPLETIONS, total, "COMPLETIONS with a duplicate");
    expect_count(counts, C_ERRORS, 1, "ERRORS with a duplicate");
    expect_count(counts, C_RX_CRC_ERRORS, 2, "RX_CRC_ERRORS");
    expect_count(counts, C_NAKS_SENT, monitor.nak_frames, "NAKS_SENT");
    check_log("overtaken NAK and duplicate");
    stop_run("end of the overtaken NAK run");

    // Every third new frame dropped while the partner corrupts frames: the idle frame in place
    // of a dropped one carries its ACK or NAK, which the monitor holds to the receive rules
    default_config();
    cfg_seed = 31'h0D50_7A11;
    endless_scripts(0, 1);
    cfg_fault_period = 16'd3;
    cfg_fault_ctrl = 32'h0001_0000;
    write_config();
    start_run("drop run");
    for (int i = 0; i < 60; i++) begin
      partner.arm_corrupt_new = 1;
      wait_link(40);
    end
    wait_link(200);
    note(ME, $sformatf("drop run: %0d NAKs, %0d of them on idle frames", monitor.nak_frames, monitor.nak_idle_frames));
    if (monitor.nak_idle_frames == 0) begin
      fail(ME, "drop run: no NAK was carried by an idle frame");
    end
    stop_run("end of the drop run");
    check_log("protocol run");
    partner.log_engine = 0;
  endtask

  // Reset edges: transfers that meet a reset in their first cycles

  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] reset_value;
    string name;
  } register_target_t;

  // A write whose setup phase is decoded `offset` pclk edges after the first edge that follows
  // presetn falling. The requester abandons it when it sees presetn low, as one on the same reset
  // would. Offset 0 is a write whose first cycle is the one in which presetn falls.
  task automatic write_across_presetn(input logic [15:0] addr, input logic [31:0] data, input int offset,
                                      output int status);
    real link_ns;
    real apb_ns;
    logic [31:0] unused;
    int waits;
    int lead = offset < -2 ? -2 - offset : 0;
    minimum_reset_lengths(link_ns, apb_ns);
    apb.abort_on_reset = 1;
    @(posedge pclk);
    #0.5;
    fork
      begin
        // The requester drives psel at the next edge and the write is decoded at the one after
        wait_pclk(offset + 3 + lead);
        #0.5;
        apb.access(1, addr, data, unused, status, waits);
      end
      begin
        wait_pclk(4 + lead);
        #3.0;
        presetn = 1'b0;
        #(apb_ns);
        wait_pclk(1);
        #1.0;
        presetn = 1'b1;
      end
    join
    apb.abort_on_reset = 0;
    wait_pclk(6);
  endtask

  task automatic test_reset_edges();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] pointer;
    logic [63:0] word;
    logic [63:0] before_word;
    int status;
    int waits;
    real link_ns;
    real apb_ns;
    register_target_t targets [$];

    // A long flight time, so that the partner's frames can be placed on our RX pins at a
    // chosen cycle
    minimum_reset_lengths(link_ns, apb_ns);
    flight = 24;
    partner.timeout = 96 + 2 * flight;
    partner.turnaround = 400 + 2 * flight;
    power_on(0);

    // link_rst_n falling before a window transfer is decoded: the memory port is in reset
    // before the request can reach it, so the access ends with pslverr and the word keeps its
    // value. The fall is swept over a pclk cycle and more before the decoding edge.
    for (int write = 1; write >= 0; write--) begin
      for (int early = 0; early <= 12; early++) begin
        logic [63:0] new_word = {32'hBEEF_0000 | 32'(early), 32'h0404_0000};
        script_put(0, 40, 64'h4040_0000_0404_0000);
        @(posedge pclk);
        #0.5;
        fork
          begin
            if (write) begin
              win_wr(word_addr(0, 40) + 16'd4, new_word[63:32], status, waits);
            end else begin
              win_rd(word_addr(0, 40), data, status, waits);
            end
          end
          begin
            // Decoded two edges on, at 20 ns less 0.5 from here
            #(19.5 - early - 0.3);
            link_rst_n = 1'b0;
            #(link_ns);
            link_rst_n = 1'b1;
          end
        join
        wait_status(S_LINK_RESET, 0, 500.0, "link reset release in the window sweep");
        script_get(0, 40, word);
        if (status != 1 || word !== bank_words[0][40]) begin
          fail(ME, $sformatf("window %s decoded %0.1f ns after link_rst_n fell: status %0d, word 40 is %h, expected pslverr and %h",
                             write ? "write" : "read", early + 0.3, status, word, bank_words[0][40]));
        end
      end
    end

    // Records in the log, for the log clear below
    default_config();
    cfg_seed = 31'h0E06_E5ED;
    endless_scripts(0, 1);
    write_config();
    start_run("reset edge run");
    tag_reuse_probe(16, "reset edge run");
    partner.arm_stray_request = 3;
    records_expected = 3;
    wait_link(400 + 4 * flight);
    check_log("records before the presetn sweep");
    stop_run("end of the reset edge run");

    // CTRL.log_clear across presetn falling. A write decoded in reset never clears LOG_PTR, one
    // cut by the reset in its access phase may, and one completed two cycles before the fall does.
    for (int offset = 4; offset >= -4; offset--) begin
      if (offset == -2 || offset == -3) begin
        continue;
      end
      rd_log_ptr(pointer);
      if (offset == -4 && pointer != 32'h0003_0003) begin
        break;
      end
      write_across_presetn(A_CTRL, 32'h100, offset, status);
      rd_log_ptr(value);
      if (offset >= 0 && value != pointer) begin
        fail(ME, $sformatf("log_clear decoded %0d pclk edges into presetn: LOG_PTR %h, was %h", offset, value,
                           pointer));
      end else if (offset == -4 && (status != 0 || value != 0)) begin
        fail(ME, $sformatf("log_clear completed before presetn fell: status %0d, LOG_PTR %h", status, value));
      end else if (offset == -1) begin
        note(ME, $sformatf("log_clear cut in its access phase by presetn: LOG_PTR %h, was %h", value, pointer));
      end
    end
    records_expected = 0;
    partner.expected_records.delete();

    // A script word written across presetn falling: old if the write was decoded in reset, and
    // new if it completed before the fall. A window write waits about eight cycles for the memory
    // port, so the completed case starts twelve cycles early.
    for (int offset = 4; offset >= -12; offset--) begin
      logic [63:0] new_word = {32'hCAFE_0000 | 32'(offset + 8), 32'hF00D_0000 | 32'(offset + 8)};
      before_word = {32'h7070_0000 | 32'(offset + 8), 32'h0707_0000 | 32'(offset + 8)};
      if (offset < -1 && offset > -12) begin
        continue;
      end
      script_put(1, 41, before_word);
      win_wr_ok(word_addr(1, 41), new_word[31:0]);
      write_across_presetn(word_addr(1, 41) + 16'd4, new_word[63:32], offset, status);
      script_get(1, 41, word);
      bank_words[1][41] = word;
      if (offset >= 0 && word !== before_word) begin
        fail(ME, $sformatf("script write decoded %0d pclk edges into presetn: word %h, was %h", offset, word,
                           before_word));
      end else if (offset == -12 && (status != 0 || word !== new_word)) begin
        fail(ME, $sformatf("script write completed before presetn fell: status %0d, word %h, expected %h", status,
                           word, new_word));
      end else if (offset == -1 && word !== before_word && word !== new_word) begin
        note(ME, $sformatf("script write cut in its access phase by presetn: word %h, was %h, written %h", word,
                           before_word, new_word));
      end
    end

    // Every other register: a write decoded in the first cycles of presetn leaves its reset value
    targets.push_back('{A_CTRL, 32'h7, 32'h0, "CTRL"});
    targets.push_back('{A_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS"});
    targets.push_back('{A_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE"});
    targets.push_back('{A_THREAD_EN, 32'hFFF, 32'h0, "THREAD_EN"});
    targets.push_back('{A_SEED, 32'h5555_5555, 32'h0, "SEED"});
    targets.push_back('{A_REPLAY_TIMEOUT, 32'h55, 32'd1024, "REPLAY_TIMEOUT"});
    targets.push_back('{A_FAULT_PERIOD, 32'h55, 32'h0, "FAULT_PERIOD"});
    targets.push_back('{A_FAULT_CTRL, 32'h1_0155, 32'h0, "FAULT_CTRL"});
    for (int i = 0; i < 8; i++) begin
      targets.push_back('{A_FAULT + 16'(4 * i), 32'h8000_0055, 32'h0, $sformatf("FAULT[%0d]", i)});
      targets.push_back('{A_FORCE_NAK + 16'(4 * i), 32'h8000_0055, 32'h0, $sformatf("FORCE_NAK[%0d]", i)});
    end
    for (int t = 0; t < 12; t++) begin
      targets.push_back('{A_THREAD_START + 16'(4 * t), 32'h55, 32'h0, $sformatf("THREAD_START[%0d]", t)});
    end
    targets.push_back('{A_CNT_SNAP, 32'h1, 32'h0, "CNT_SNAP"});
    foreach (targets[i]) begin
      for (int offset = 0; offset <= 2; offset++) begin
        write_across_presetn(targets[i].addr, targets[i].data, offset, status);
        if (targets[i].addr == A_CNT_SNAP) begin
          wait_pclk(70);
          rd(A_STATUS, value);
          if (value[S_SNAP_BUSY]) begin
            fail(ME, $sformatf("CNT_SNAP decoded %0d pclk edges into presetn: a snapshot is running", offset));
          end
          for (int c = 0; c < 12; c++) begin
            expect_reg(A_COUNT + 16'(4 * c), 32'h0, $sformatf("COUNT[%0d] after CNT_SNAP decoded in presetn", c));
          end
        end else begin
          expect_reg(targets[i].addr, targets[i].reset_value,
                     $sformatf("%s written %0d pclk edges into presetn", targets[i].name, offset));
        end
      end
    end
    rd(A_IRQ_STATUS, value);
    if (value != 0) begin
      fail(ME, $sformatf("IRQ_STATUS %h after the presetn sweep", value));
    end
    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after the presetn sweep");

    // A frame whose beat 1 reaches the RX pins after link_rst_n has fallen is ignored. The
    // partner sends a request, which our host role logs as TAG, and link_rst_n falls in each of
    // the three cycles before the edge that takes its beat 1. The log must keep its words and
    // LOG_PTR must read 0 after the reset. With the reset 40 cycles later the record is in the
    // log first, which shows that the sweep meets the right frame.
    default_config();
    cfg_seed = 31'h0E06_E5EE;
    endless_scripts(0, 0);
    write_config();
    start_run("receive edge run");
    wr(A_CTRL, 32'h101);
    for (int offset = -3; offset <= 40; offset = offset == -1 ? 40 : offset + 1) begin
      logic [63:0] first_record;
      logic [63:0] second_word;
      longint sent;
      partner.expected_records.delete();
      partner.arm_stray_request = 1;
      records_expected = 1;
      wait_link(200 + 2 * flight);
      check_log("record before a link reset");
      log_get(0, first_record);
      log_get(1, second_word);

      // The stray request's beat 0 is on our RX pins in partner cycle sent + flight and its
      // beat 1 one cycle later, taken at the edge that starts cycle sent + flight + 2. The
      // partner counts its cycle at each edge, so we look 0.1 ns after the edge.
      partner.arm_stray_request = 1;
      sent = partner.stray_cycle;
      while (partner.stray_cycle == sent) begin
        @(posedge clk_link);
        #0.1;
      end
      sent = partner.stray_cycle;
      while (longint'(partner.cycle) < sent + flight + 2 + offset) begin
        @(posedge clk_link);
        #0.1;
      end
      monitor.expect_running = 0;
      monitor.exempt = 1;
      partner.exempt = 1;
      #0.2;
      link_rst_n = 1'b0;
      fork
        begin
          #(link_ns);
          link_rst_n = 1'b1;
        end
        models_after_link_reset();
      join
      wait_status(S_LINK_RESET, 0, 500.0, "link reset release after a stray request");
      rd_log_ptr(pointer);
      log_get(0, word);
      log_get(1, before_word);
      if (offset > 0) begin
        if (pointer != 0 || word !== first_record || before_word !== partner.expected_records[1]) begin
          fail(ME, $sformatf("request %0d cycles before link_rst_n fell: LOG_PTR %h, word 1 %h, expected 0 and %h",
                             offset, pointer, before_word, partner.expected_records[1]));
        end
      end else if (pointer != 0 || word !== first_record || before_word !== second_word) begin
        fail(ME, $sformatf("request with beat 1 %0d cycles after link_rst_n fell: LOG_PTR %h, words 0 and 1 %h %h, were %h %h",
                           -offset, pointer, word, before_word, first_record, second_word));
      end
      wait_status(S_LINK_UP, 1, link_up_ns(), "run after a link reset");
      monitor.exempt = 0;
      partner.exempt = 0;
      monitor.expect_running = 1;
    end
    records_expected = 0;
    partner.expected_records.delete();
    stop_run("end of the receive edge run");
  endtask

  // Main sequence

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    link_rst_n = 1'b1;
    presetn = 1'b1;
    pwr_good = 1'b1;
    iso_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    default_config();
    clear_bank(0);
    clear_bank(1);

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", link_period));
    void'($urandom(seed));
    pclk_offset = 0.1 + 0.01 * ($urandom % 80);
    note(ME, $sformatf("test %s, seed %0d, link clock period %0.3f ns", test_name, seed, link_period));

    case (test_name)
      "workload": watchdog_ns = 150000.0;
      "resets": watchdog_ns = 250000.0;
      default: watchdog_ns = 120000.0;
    endcase
    if (link_period > 1.0) begin
      watchdog_ns *= link_period;
    end
    fork
      begin
        #(watchdog_ns);
        fail(ME, $sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_bench();
      end
    join_none

    check_vectors();
    case (test_name)
      "workload": test_workload();
      "module": test_module();
      "link": test_link();
      "checker": test_checker();
      "power": test_power();
      "clocks": test_clocks();
      "resets": test_resets();
      "restart": test_restart();
      "registers": test_registers();
      "scripts": test_scripts();
      "protocol": test_protocol();
      "reset_edges": test_reset_edges();
      default: fail(ME, $sformatf("unknown test %s", test_name));
    endcase
    if (scan_out !== '0) begin
      fail(ME, $sformatf("scan_out %h outside scan shift", scan_out));
    end
    note(ME, $sformatf("engine sent %0d new frames, %0d replays, %0d rewinds, %0d injected faults; partner sent %0d NAKs",
                       partner.stat_engine_first, partner.stat_engine_replays, partner.stat_engine_rewinds,
                       partner.stat_engine_faults, partner.stat_naks_sent));
    note(ME, $sformatf("engine NAKs %0d, worst NAK latency %0d cycles, CRC errors %0d, forced %0d, queue refusals %0d",
                       monitor.nak_frames, monitor.worst_nak_latency, monitor.crc_errors_up, monitor.forced_refusals,
                       monitor.queue_refusals));
    note(ME, $sformatf("%0d starts of training from down, the shortest after %0d cycles of link idle", monitor.trainings,
                       monitor.shortest_down));

    // Tag reuse is the first effect of a tag verdict at the pins
    if (host_runs > 0) begin
      if (partner.reuse_count == 0) begin
        fail(ME, "no tag reuse timed in a run with host-role traffic");
      end else begin
        note(ME, $sformatf("tag reuse with every tag open: worst %0d, best %0d, mean %0.1f cycles over %0d completions, limit %0d",
                           partner.reuse_worst, partner.reuse_best, real'(partner.reuse_sum) / partner.reuse_count,
                           partner.reuse_count, REUSE_LIMIT));
      end
      if (partner.reuse_worst > REUSE_LIMIT) begin
        fail(ME, $sformatf("a tag closed by a completion was used again %0d cycles after its beat 0, limit %0d",
                           partner.reuse_worst, REUSE_LIMIT));
      end
    end
    finish_bench();
  end

endmodule
