diff --git a/tb/lex_tb.sv b/tb/lex_tb.sv
index c4e66cc..105a4f3 100644
--- a/tb/lex_tb.sv
+++ b/tb/lex_tb.sv
@@ -245,6 +245,16 @@ module lex_tb;
     end
   endtask
 
+  // A register read that may wait for the synchronized release of presetn
+  task automatic rd_settled(input logic [15:0] addr, output logic [31:0] data);
+    int status;
+    int waits;
+    apb.access(0, addr, '0, data, status, waits);
+    if (status != 0) begin
+      fail(ME, $sformatf("register read %h: status %0d after %0d wait states", addr, status, waits));
+    end
+  endtask
+
   task automatic wr(input logic [15:0] addr, input logic [31:0] data);
     logic [31:0] unused;
     int status;
@@ -3288,6 +3298,1146 @@ module lex_tb;
     stop_run("end of the receive edge run");
   endtask
 
+  // Cuts: a reset or a supply loss in each pclk cycle of a transfer between the clocks
+
+  typedef enum int {
+    CUT_NONE,
+    CUT_LINK,
+    CUT_APB,
+    CUT_BOTH,
+    CUT_SUPPLY
+  } cut_t;
+
+  cut_t cut_kinds [4] = '{CUT_LINK, CUT_APB, CUT_BOTH, CUT_SUPPLY};
+
+  // Cut in progress
+  bit cut_pending = 0;
+  bit cut_apb_held = 0;
+  real cut_release = 0.0;
+  int cut_passes = 0;
+  int cut_failures = 0;
+
+  // Run under the cut, as the bench saw it start
+  longint run_frames_base = 0;
+  longint run_up_cycle = 0;
+  logic [31:0] count_held [12];
+  int log_held = 0;
+
+  function automatic string cut_name(cut_t kind);
+    case (kind)
+      CUT_LINK: return "link_rst_n";
+      CUT_APB: return "presetn";
+      CUT_BOTH: return "both resets";
+      CUT_SUPPLY: return "pwr_good loss";
+      default: return "no cut";
+    endcase
+  endfunction
+
+  function automatic bit cut_resets_apb(cut_t kind);
+    return kind == CUT_APB || kind == CUT_BOTH;
+  endfunction
+
+  function automatic bit cut_resets_link(cut_t kind);
+    return kind == CUT_LINK || kind == CUT_BOTH;
+  endfunction
+
+  function automatic string cycle_name(string edge_name, int offset);
+    return $sformatf("%s%s%0d", edge_name, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // Pclk edges since a reference edge
+  function automatic int edges_since(real from);
+    return int'($floor(($realtime - from) / 10.0 + 0.5));
+  endfunction
+
+  function automatic void note_problem(inout string problems, input string text);
+    problems = problems == "" ? text : {problems, "; ", text};
+  endfunction
+
+  // A choice between two texts; a ?: between literals of different lengths would pad the shorter
+  function automatic string choose(bit condition, string yes, string no);
+    return condition ? yes : no;
+  endfunction
+
+  // Verdict line of a case
+  function automatic void cut_verdict(string transfer, cut_t kind, string cycle, string problems, string outcome);
+    if (problems == "") begin
+      cut_passes++;
+      $display("PASS %s, %s in pclk cycle %s: %s", transfer, cut_name(kind), cycle, outcome);
+    end else begin
+      cut_failures++;
+      error_count++;
+      $display("FAIL %s, %s in pclk cycle %s: %s", transfer, cut_name(kind), cycle, problems);
+    end
+  endfunction
+
+  // Cut at its minimum length, then release
+  task automatic cut_fire(input cut_t kind, input real at, input real low_ns);
+    real link_ns;
+    real apb_ns;
+    real length;
+    if (kind == CUT_NONE) begin
+      return;
+    end
+    minimum_reset_lengths(link_ns, apb_ns);
+    if (at > $realtime) begin
+      #(at - $realtime);
+    end
+    case (kind)
+      CUT_LINK: begin
+        link_rst_n = 1'b0;
+        length = link_ns;
+      end
+      CUT_APB: begin
+        presetn = 1'b0;
+        length = apb_ns;
+      end
+      CUT_BOTH: begin
+        link_rst_n = 1'b0;
+        presetn = 1'b0;
+        length = link_ns > apb_ns ? link_ns : apb_ns;
+      end
+      default: begin
+        pwr_good = 1'b0;
+        length = low_ns;
+      end
+    endcase
+    cut_apb_held = cut_resets_apb(kind);
+    cut_release = $realtime + length;
+    cut_pending = 1;
+    #(length);
+    link_rst_n = 1'b1;
+    presetn = 1'b1;
+    pwr_good = 1'b1;
+    cut_apb_held = 0;
+    cut_pending = 0;
+  endtask
+
+  // The first pclk rising edge after t
+  function automatic real pclk_edge_after(real t);
+    real first = pclk_offset + 5.0;
+    return first + 10.0 * ($floor((t - first) / 10.0 + 1.0e-6) + 1.0);
+  endfunction
+
+  // An access spans three pclk cycles. One that would start in presetn, or whose span holds
+  // the first cycle after the release other than as its setup cycle, waits for the release,
+  // so that an access starts in that cycle.
+  task automatic cut_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                            output logic [31:0] rdata, output int status, output bit after_release);
+    int waits;
+    after_release = 0;
+    if (cut_pending) begin
+      real setup_edge = pclk_edge_after($realtime);
+      real release_edge = pclk_edge_after(cut_release);
+      if (cut_apb_held || (release_edge > setup_edge + 1.0 && release_edge < setup_edge + 29.0)) begin
+        wait (!cut_pending);
+        after_release = 1;
+      end else begin
+        after_release = release_edge > setup_edge - 1.0 && release_edge < setup_edge + 1.0;
+      end
+    end
+    apb.access(write, addr, wdata, rdata, status, waits);
+  endtask
+
+  // Models start over once our last frame has flown; after presetn start_run does it
+  task automatic cut_models(input cut_t kind);
+    if (kind == CUT_NONE || cut_resets_apb(kind)) begin
+      return;
+    end
+    for (int i = 0; i < 64 && !monitor.tx_is_idle(); i++) begin
+      @(posedge clk_link);
+    end
+    wait_link(flight + 4);
+    models_new_run();
+    run_frames_base = partner.stat_engine_first;
+  endtask
+
+  // Back to mid-traffic
+  task automatic cut_recover(input cut_t kind, input string what);
+    if (kind == CUT_NONE) begin
+      monitor.exempt = 0;
+      partner.exempt = 0;
+      monitor.expect_running = 1;
+      return;
+    end
+    if (cut_resets_apb(kind)) begin
+      wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), what);
+      wr(A_THREAD_EN, 32'(cfg_threads));
+      run_frames_base = partner.stat_engine_first;
+      start_run(what);
+    end else begin
+      wait_status(S_LINK_UP, 1, link_up_ns(), what);
+      monitor.expect_running = 1;
+    end
+    run_up_cycle = link_cycles;
+    monitor.exempt = 0;
+    partner.exempt = 0;
+    wait_requests(2, 3000, what);
+  endtask
+
+  // Every thread runs the endless script in words 0 to 5 of bank 0 and every other register
+  // keeps its reset value, so that after presetn the run needs only THREAD_EN and CTRL again
+  task automatic cut_traffic_setup(input string what);
+    logic [31:0] value;
+
+    // Each case waits for a new training, which a long flight time only makes slower. The
+    // engine is stopped, so the lines hold only the partner's frames, which it ignores.
+    if (flight > 0) begin
+      wait_link(flight + 4);
+      flight = 0;
+    end
+    default_config();
+    cfg_seed = '0;
+    endless_scripts(0, 0);
+    for (int t = 0; t < 12; t++) begin
+      cfg_start[t] = '0;
+    end
+    load_bank(0, 0, 5);
+    write_config();
+    wr(A_IRQ_STATUS, 32'hF);
+    wr(A_IRQ_ENABLE, 32'h0);
+    wr(A_CTRL, 32'h100);
+    log_held = 0;
+    records_expected = 0;
+    partner.expected_records.delete();
+    run_frames_base = partner.stat_engine_first;
+    start_run(what);
+    run_up_cycle = link_cycles;
+    wait_requests(8, 3000, what);
+    for (int c = 0; c < 12; c++) begin
+      rd(A_COUNT + 16'(4 * c), value);
+      count_held[c] = value;
+    end
+    apb.abort_on_reset = 1;
+  endtask
+
+  // Counts of a snapshot of the running link against the bench's own view of the run
+  function automatic string run_count_problems(logic [31:0] counts [12], longint frames_base, longint up_base,
+                                               longint frames_at_write, longint cycle_at_write,
+                                               longint cycle_at_fall);
+    string problems = "";
+    longint up_low = cycle_at_write - up_base;
+    longint up_high = cycle_at_fall - up_base + 100;
+    longint tx_low = frames_at_write - frames_base;
+    longint tx_high = partner.stat_engine_first - frames_base + 1;
+    int zero_counters [7] = '{C_TX_REPLAYS, C_RX_CRC_ERRORS, C_NAKS_SENT, C_NAKS_RECEIVED, C_TIMEOUTS, C_ERRORS,
+                              C_TAGS_LOST};
+    string names [12] = '{"TX_FRAMES", "TX_REPLAYS", "RX_ACCEPTED", "RX_CRC_ERRORS", "NAKS_SENT", "NAKS_RECEIVED",
+                          "TIMEOUTS", "COMPLETIONS", "ERRORS", "LINK_UPS", "UP_CYCLES", "TAGS_LOST"};
+    if (counts[C_LINK_UPS] != 1) begin
+      note_problem(problems, $sformatf("LINK_UPS %0d, expected 1", counts[C_LINK_UPS]));
+    end
+    if (longint'(counts[C_UP_CYCLES]) < up_low || longint'(counts[C_UP_CYCLES]) > up_high) begin
+      note_problem(problems, $sformatf("UP_CYCLES %0d, expected %0d to %0d", counts[C_UP_CYCLES], up_low, up_high));
+    end
+    if (longint'(counts[C_TX_FRAMES]) < tx_low || longint'(counts[C_TX_FRAMES]) > tx_high) begin
+      note_problem(problems, $sformatf("TX_FRAMES %0d, the partner saw %0d to %0d", counts[C_TX_FRAMES], tx_low,
+                                       tx_high));
+    end
+    if (counts[C_COMPLETIONS] > counts[C_TX_FRAMES] || counts[C_RX_ACCEPTED] < counts[C_COMPLETIONS]) begin
+      note_problem(problems, $sformatf("COMPLETIONS %0d against TX_FRAMES %0d and RX_ACCEPTED %0d",
+                                       counts[C_COMPLETIONS], counts[C_TX_FRAMES], counts[C_RX_ACCEPTED]));
+    end
+    foreach (zero_counters[i]) begin
+      if (counts[zero_counters[i]] != 0) begin
+        note_problem(problems, $sformatf("%s %0d in clean traffic", names[zero_counters[i]],
+                                         counts[zero_counters[i]]));
+      end
+    end
+    return problems;
+  endfunction
+
+  function automatic bit all_zero(logic [31:0] counts [12]);
+    foreach (counts[c]) begin
+      if (counts[c] != 0) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  function automatic bit same_counts(logic [31:0] a [12], logic [31:0] b [12]);
+    foreach (a[c]) begin
+      if (a[c] !== b[c]) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  function automatic string count_text(logic [31:0] counts [12]);
+    return $sformatf("TX_FRAMES %0d RX_ACCEPTED %0d COMPLETIONS %0d LINK_UPS %0d UP_CYCLES %0d",
+                     counts[C_TX_FRAMES], counts[C_RX_ACCEPTED], counts[C_COMPLETIONS], counts[C_LINK_UPS],
+                     counts[C_UP_CYCLES]);
+  endfunction
+
+  // What the bench saw of one snapshot
+  typedef struct {
+    bit cut_by_apb;
+    int last_busy;
+    int fall;
+    real fall_time;
+    longint cycle_at_fall;
+    bit closed_seen;
+    bit closed_while_busy;
+    bit reopened;
+    bit snap_error;
+    bit have_counts;
+    logic [31:0] counts [12];
+    string busy_trace;
+    string problems;
+  } snapshot_seen_t;
+
+  // A snapshot to its end: STATUS polled every third pclk cycle until snap_busy falls, then
+  // IRQ_STATUS and COUNT. The polls start `phase` cycles late, so that over three cases every
+  // cycle after W is seen. Stops early when presetn cuts it.
+  task automatic follow_snapshot(input real w, input int phase, input cut_t kind, input real hit,
+                                 output snapshot_seen_t seen);
+    logic [31:0] value;
+    int status;
+    bit after;
+    seen.cut_by_apb = 0;
+    seen.last_busy = -1;
+    seen.fall = -1;
+    seen.closed_seen = 0;
+    seen.closed_while_busy = 0;
+    seen.reopened = 0;
+    seen.have_counts = 0;
+    seen.busy_trace = "";
+    seen.problems = "";
+    repeat (phase) @(posedge pclk);
+    while (seen.fall < 0 && $realtime < w + 800.0) begin
+      int edge_index;
+      cut_access(0, A_STATUS, '0, value, status, after);
+      if (cut_resets_apb(kind) && $realtime > hit) begin
+        seen.cut_by_apb = 1;
+        return;
+      end
+      edge_index = edges_since(w);
+      seen.busy_trace = {seen.busy_trace, $sformatf(" %0d:%0d", edge_index, value[S_SNAP_BUSY])};
+      if (kind == CUT_NONE || $realtime > hit + 10.0) begin
+        if (!value[S_DOMAIN_ON]) begin
+          seen.closed_seen = 1;
+          if (value[S_SNAP_BUSY] === 1'b1) begin
+            seen.closed_while_busy = 1;
+          end
+        end else if (seen.closed_seen) begin
+          seen.reopened = 1;
+        end
+      end
+      if (value[S_SNAP_BUSY] !== 1'b1) begin
+        seen.fall = edge_index;
+        seen.fall_time = $realtime;
+        seen.cycle_at_fall = link_cycles;
+      end else begin
+        seen.last_busy = edge_index;
+      end
+    end
+    if (seen.fall < 0) begin
+      note_problem(seen.problems, "snap_busy still 1 80 pclk cycles after W");
+      return;
+    end
+    cut_access(0, A_IRQ_STATUS, '0, value, status, after);
+    if (cut_resets_apb(kind) && $realtime > hit) begin
+      seen.cut_by_apb = 1;
+      return;
+    end
+    seen.snap_error = value[I_SNAP_ERROR];
+    for (int c = 0; c < 12; c++) begin
+      cut_access(0, A_COUNT + 16'(4 * c), '0, seen.counts[c], status, after);
+      if (cut_resets_apb(kind) && $realtime > hit) begin
+        seen.cut_by_apb = 1;
+        return;
+      end
+    end
+    seen.have_counts = 1;
+  endtask
+
+  // Counter snapshot, cut at a random point of pclk cycle W + offset
+  task automatic cut_snapshot(input cut_t kind, input int offset, input int phase, input real low_ns);
+    logic [31:0] value;
+    logic [31:0] counts_before [12];
+    int status;
+    bit after;
+    real p0;
+    real w;
+    real hit;
+    longint frames_base = run_frames_base;
+    longint up_base = run_up_cycle;
+    longint frames_at_write = 0;
+    longint cycle_at_write = 0;
+    bit written = 0;
+    snapshot_seen_t first;
+    snapshot_seen_t second;
+    string problems = "";
+    string outcome = "";
+    string cycle = cycle_name("W", offset);
+
+    counts_before = count_held;
+    if (kind != CUT_NONE) begin
+      monitor.expect_running = 0;
+      monitor.exempt = 1;
+      partner.exempt = 1;
+    end
+    @(posedge pclk);
+    #0.5;
+    p0 = $realtime - 0.5;
+    w = p0 + 30.0;
+    hit = kind == CUT_NONE ? w + 1.0e6 : w + 10.0 * offset + 0.5 + 0.1 * ($urandom % 90);
+    first.fall = -1;
+    second.fall = -1;
+    fork
+      begin
+        cut_fire(kind, hit, low_ns);
+        cut_models(kind);
+      end
+      begin
+        cut_access(1, A_CNT_SNAP, 32'h1, value, status, after);
+        written = status == 0;
+        if (written && $realtime != w) begin
+          note_problem(problems, $sformatf("the CNT_SNAP write completed %0.1f ns after its expected edge W",
+                                           $realtime - w));
+        end
+        frames_at_write = partner.stat_engine_first;
+        cycle_at_write = link_cycles;
+        if (written) begin
+          follow_snapshot(w, phase, kind, hit, first);
+        end else if (!cut_resets_apb(kind)) begin
+          note_problem(problems, $sformatf("the CNT_SNAP write ended with status %0d", status));
+        end
+
+        // After presetn the first transfer is a new snapshot, or a STATUS read and then one
+        if (cut_resets_apb(kind)) begin
+          real w2;
+          if (offset % 2 != 0) begin
+            logic [31:0] irq;
+            cut_access(0, A_STATUS, '0, value, status, after);
+            if (status != 0 || value[S_SNAP_BUSY]) begin
+              note_problem(problems, $sformatf("first STATUS read after the release: status %0d, snap_busy %0d",
+                                               status, value[S_SNAP_BUSY]));
+            end
+            cut_access(0, A_IRQ_STATUS, '0, irq, status, after);
+            if (irq[I_SNAP_ERROR]) begin
+              note_problem(problems, "snap_error set after presetn");
+            end
+          end
+          cut_access(1, A_CNT_SNAP, 32'h1, value, status, after);
+          w2 = $realtime;
+          if (status != 0) begin
+            note_problem(problems, $sformatf("CNT_SNAP write after presetn: status %0d", status));
+          end else begin
+            follow_snapshot(w2, 0, CUT_NONE, w2 + 1.0e6, second);
+          end
+        end else if (cut_pending) begin
+          // First access after the release
+          cut_access(0, A_STATUS, '0, value, status, after);
+        end
+      end
+    join
+
+    // snap_busy through C + 3, and C is W + 3 or later
+    if (written && (!first.cut_by_apb || first.fall >= 0)) begin
+      if (first.fall >= 0 && first.fall < 7) begin
+        note_problem(problems, $sformatf("snap_busy read 0 at W+%0d, but it stays 1 through C + 3, which is W+6 at the earliest (edge:snap_busy%s)",
+                                         first.fall, first.busy_trace));
+      end
+
+      // With no cut C is W+4 at the latest, so snap_busy is 0 from W+8 on. A read may show the
+      // cycle before the one in which it completes.
+      if (kind == CUT_NONE && first.last_busy > 8) begin
+        note_problem(problems, $sformatf("snap_busy read 1 at W+%0d, after C + 3, which is W+7 at the latest (edge:snap_busy%s)",
+                                         first.last_busy, first.busy_trace));
+      end
+      if (first.problems != "") begin
+        note_problem(problems, first.problems);
+      end
+    end
+
+    if (cut_resets_apb(kind)) begin
+      // Registers after presetn
+      if (second.problems != "") begin
+        note_problem(problems, {"snapshot after presetn: ", second.problems});
+      end
+      if (second.fall >= 0 && second.fall < 7) begin
+        note_problem(problems, $sformatf("snapshot after presetn: snap_busy read 0 at W+%0d, before C + 3",
+                                         second.fall));
+      end
+      if (second.have_counts) begin
+        if (!all_zero(second.counts)) begin
+          note_problem(problems, {"COUNT after presetn is not 0: ", count_text(second.counts)});
+        end
+        // presetn power-cycles the engine, so a snapshot taken while it powers up again sees
+        // domain_on at 0 and must fail
+        if (second.snap_error && second.fall < 64 && !second.closed_while_busy) begin
+          note_problem(problems, $sformatf("snapshot after presetn: snap_error set at W+%0d with domain_on 1 throughout",
+                                           second.fall));
+        end
+        if (!second.snap_error && second.closed_while_busy) begin
+          note_problem(problems, "snapshot after presetn: snap_error clear although STATUS.domain_on read 0 while snap_busy was 1");
+        end
+        outcome = $sformatf("the registers start over; the first snapshot after the release ends at W+%0d with snap_error %0d and COUNT 0",
+                            second.fall, second.snap_error);
+      end
+      for (int c = 0; c < 12; c++) begin
+        count_held[c] = '0;
+      end
+    end else if (first.have_counts) begin
+      string count_problems = run_count_problems(first.counts, frames_base, up_base, frames_at_write,
+                                                 cycle_at_write, first.cycle_at_fall);
+      if (first.fall > 70) begin
+        note_problem(problems, $sformatf("snap_busy fell at W+%0d, after the 64-cycle timeout", first.fall));
+      end
+      if (first.snap_error && first.fall >= 64) begin
+        // Timed out: COUNT unchanged
+        if (!same_counts(first.counts, counts_before)) begin
+          note_problem(problems, {"COUNT changed by a timed-out snapshot: ", count_text(first.counts)});
+        end
+        outcome = $sformatf("timed out at W+%0d with snap_error 1, COUNT unchanged", first.fall);
+      end else if (first.snap_error) begin
+        // Only a closure up to C + 1 may set it, and C + 1 is before the fall that we read
+        if (hit > first.fall_time - 20.0) begin
+          note_problem(problems, $sformatf("snap_error set at the fall (W+%0d) with no closure before C + 1",
+                                           first.fall));
+        end
+        outcome = $sformatf("snap_error 1 at the fall of snap_busy (W+%0d), so COUNT is not used (%s)", first.fall,
+                            count_text(first.counts));
+      end else if (first.closed_while_busy) begin
+        // The copy check watches domain_on from W + 1 to C + 3, so a 0 read while busy fails it
+        note_problem(problems, $sformatf("snap_error clear at the fall of snap_busy (W+%0d) although STATUS.domain_on read 0 while snap_busy was 1 (%s)",
+                                         first.fall, count_text(first.counts)));
+      end else if (count_problems == "") begin
+        outcome = $sformatf("snap_error 0 at the fall (W+%0d), COUNT holds the run's counts (%s)", first.fall,
+                            count_text(first.counts));
+      end else begin
+        note_problem(problems, $sformatf("snap_error clear at the fall of snap_busy (W+%0d) but COUNT is not a snapshot of the run: %s (%s; domain_on %s before the fall)",
+                                         first.fall, count_problems, count_text(first.counts),
+                                         choose(first.closed_seen, choose(first.reopened, "fell and rose", "fell"), "stayed 1")));
+      end
+      count_held = first.counts;
+    end
+
+    // The interrupt of a sudden loss; after link_rst_n it is only reported
+    if (kind == CUT_SUPPLY || kind == CUT_LINK) begin
+      rd(A_IRQ_STATUS, value);
+      if (kind == CUT_SUPPLY && !value[I_FORCED]) begin
+        note_problem(problems, "IRQ_STATUS.forced not set by the sudden loss");
+      end
+      if (kind == CUT_LINK) begin
+        outcome = {outcome, $sformatf(", IRQ_STATUS.forced %0d", value[I_FORCED])};
+      end
+    end
+    wr(A_IRQ_STATUS, 32'hF);
+    cut_verdict("counter snapshot", kind, cycle, problems, outcome);
+    cut_recover(kind, $sformatf("run after a snapshot cut by %s in cycle %s", cut_name(kind), cycle));
+  endtask
+
+  // Error records from stray requests
+  task automatic add_records(input int count);
+    longint deadline = link_cycles + 400 + 4 * flight;
+    partner.arm_stray_request = count;
+    while (partner.arm_stray_request > 0 && link_cycles < deadline) begin
+      @(posedge clk_link);
+    end
+    wait_link(60 + 2 * flight);
+    log_held += count;
+  endtask
+
+  // Log clear: a CTRL write with log_clear completes at edge W while the log holds records
+  task automatic cut_log_clear(input cut_t kind, input int offset);
+    logic [31:0] value;
+    logic [31:0] pointer;
+    logic [31:0] pointer_before;
+    int status;
+    bit after;
+    bit completed = 0;
+    bit first_after_seen = 0;
+    int first_after_status = -1;
+    logic [31:0] expected;
+    real p0;
+    real w;
+    real hit;
+    string problems = "";
+    string cycle = cycle_name("W", offset);
+
+    add_records(2);
+    rd_log_ptr(pointer_before);
+    if (pointer_before != {16'(log_held), 8'h0, 8'(log_held)}) begin
+      note_problem(problems, $sformatf("LOG_PTR %h before the clear, expected %0d records", pointer_before, log_held));
+    end
+
+    monitor.expect_running = 0;
+    monitor.exempt = 1;
+    partner.exempt = 1;
+    @(posedge pclk);
+    #0.5;
+    p0 = $realtime - 0.5;
+    w = p0 + 30.0;
+    hit = w + 10.0 * offset + 0.5 + 0.1 * ($urandom % 90);
+    fork
+      begin
+        cut_fire(kind, hit, 60.0);
+        cut_models(kind);
+      end
+      begin
+        cut_access(1, A_CTRL, 32'h101, value, status, after);
+        completed = status == 0;
+        if (!completed && !(cut_resets_apb(kind) && hit < w)) begin
+          note_problem(problems, $sformatf("the CTRL write ended with status %0d", status));
+        end
+
+        // LOG_PTR read at once, then again in the first cycle after the release, until it is
+        // answered: pslverr at once is allowed while the link side is in reset
+        cut_access(0, A_LOG_PTR, '0, pointer, status, after);
+        if (kind != CUT_NONE) begin
+          if ($realtime < hit) begin
+            #(hit - $realtime + 0.01);
+          end
+          wait (!cut_pending);
+          for (int tries = 0; tries < 20; tries++) begin
+            cut_access(0, A_LOG_PTR, '0, pointer, status, after);
+            if (tries == 0) begin
+              first_after_seen = 1;
+              first_after_status = status;
+            end
+            if (status == 0) begin
+              break;
+            end
+          end
+        end
+      end
+    join
+
+    // link_rst_n clears LOG_PTR in any case, and a completed write clears it
+    expected = cut_resets_link(kind) || completed ? 32'h0 : pointer_before;
+    if (status != 0) begin
+      note_problem(problems, $sformatf("LOG_PTR read still ends with status %0d", status));
+    end else if (pointer != expected) begin
+      note_problem(problems, $sformatf("LOG_PTR %h after a log clear that %s, expected %h", pointer,
+                                       choose(completed, "completed", "presetn cut"), expected));
+    end
+    if (first_after_seen && first_after_status != 0 && !cut_resets_link(kind)) begin
+      note_problem(problems, $sformatf("LOG_PTR read in the first cycle after the release: status %0d",
+                                       first_after_status));
+    end
+    rd_settled(A_CTRL, value);
+    if (value != (cut_resets_apb(kind) ? 32'h0 : 32'h1)) begin
+      note_problem(problems, $sformatf("CTRL %h after the log clear", value));
+    end
+    log_held = expected[31:16];
+    wr(A_IRQ_STATUS, 32'hF);
+    cut_verdict("log clear", kind, cycle, problems,
+                $sformatf("the CTRL write %s, LOG_PTR %h%s", choose(completed, "completed", "was cut"), pointer,
+                          choose(first_after_seen, $sformatf(", first read after the release: status %0d",
+                                                             first_after_status), "")));
+    cut_recover(kind, $sformatf("run after a log clear cut by %s in cycle %s", cut_name(kind), cycle));
+  endtask
+
+  // Snapshot and log clear cuts
+  task automatic test_snapshot_cuts();
+    int fails_before = cut_failures;
+    int cases_before = cut_passes + cut_failures;
+    cut_traffic_setup("snapshot cut run");
+    note(ME, "counter snapshot cuts: W is the edge that completes the CNT_SNAP write, C the edge that writes COUNT");
+    for (int phase = 0; phase < 3; phase++) begin
+      cut_snapshot(CUT_NONE, 0, phase, 0.0);
+    end
+    foreach (cut_kinds[k]) begin
+      for (int offset = -2; offset <= 10; offset++) begin
+        // Every third supply loss lasts past the snapshot's timeout
+        real low_ns = (offset + k) % 3 == 0 ? 900.0 : 60.0;
+        cut_snapshot(cut_kinds[k], offset, (offset + k + 3) % 3, low_ns);
+      end
+    end
+
+    note(ME, "log clear cuts: W is the edge that completes the CTRL write with log_clear");
+    cut_log_clear(CUT_NONE, 0);
+    foreach (cut_kinds[k]) begin
+      for (int offset = -2; offset <= 7; offset++) begin
+        cut_log_clear(cut_kinds[k], offset);
+      end
+    end
+    stop_run("end of the snapshot cut run");
+    apb.abort_on_reset = 0;
+    note(ME, $sformatf("snapshot and log clear cuts: %0d cases, %0d failed", cut_passes + cut_failures - cases_before,
+                       cut_failures - fails_before));
+  endtask
+
+  // Window transfers: a read of bank 1 word 100, a write of the high half of word 102 (its low
+  // half waits in the holding register) and a LOG_PTR read. The requester drives psel at edge
+  // S, and the cut falls `offset` pclk cycles after S.
+  localparam int WINDOW_READ = 0;
+  localparam int WINDOW_WRITE = 1;
+  localparam int WINDOW_LOG_PTR = 2;
+
+  function automatic string window_name(int access);
+    case (access)
+      WINDOW_READ: return "window read";
+      WINDOW_WRITE: return "window write";
+      default: return "LOG_PTR read";
+    endcase
+  endfunction
+
+  task automatic cut_window(input int access, input cut_t kind, input int offset, output int length);
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] first_value;
+    logic [31:0] follow_expected;
+    logic [63:0] old_word = bank_words[1][102];
+    logic [63:0] new_word;
+    logic [63:0] word;
+    logic [15:0] addr;
+    logic [15:0] follow_addr;
+    int status;
+    int first_status = -1;
+    int follow_status;
+    bit after;
+    bit in_flight_at_release = 0;
+    real p0;
+    real setup;
+    real hit;
+    real done_time = 0.0;
+    string problems = "";
+    string outcome = "";
+    string cycle = cycle_name("S", offset);
+
+    // Transfer and follow-up access
+    new_word = {32'hD1D1_0000 | 32'(cut_passes + cut_failures), 32'hE2E2_0000 | 32'(cut_passes + cut_failures)};
+    case (access)
+      WINDOW_READ: begin
+        addr = word_addr(1, 100) + 16'd4;
+        expected = bank_words[1][100][63:32];
+      end
+      WINDOW_WRITE: begin
+        addr = word_addr(1, 102) + 16'd4;
+        expected = new_word[63:32];
+        win_wr_ok(word_addr(1, 102), new_word[31:0]);
+      end
+      default: begin
+        if (log_held == 0) begin
+          add_records(2);
+        end
+        addr = A_LOG_PTR;
+        expected = {16'(log_held), 8'h0, 8'(log_held)};
+      end
+    endcase
+    follow_addr = access == WINDOW_LOG_PTR ? A_LOG_PTR : word_addr(1, 101);
+    follow_expected = access == WINDOW_LOG_PTR ? (cut_resets_link(kind) ? 32'h0 : expected) : bank_words[1][101][31:0];
+
+    if (kind != CUT_NONE) begin
+      monitor.expect_running = 0;
+      monitor.exempt = 1;
+      partner.exempt = 1;
+    end
+    @(posedge pclk);
+    #0.5;
+    p0 = $realtime - 0.5;
+    setup = p0 + 10.0;
+    hit = kind == CUT_NONE ? setup + 1.0e6 : setup + 10.0 * offset + 0.6 + 0.1 * ($urandom % 88);
+    fork
+      begin
+        cut_fire(kind, hit, 60.0);
+        cut_models(kind);
+      end
+      begin
+        cut_access(access == WINDOW_WRITE, addr, expected, value, status, after);
+        done_time = $realtime;
+        in_flight_at_release = kind != CUT_NONE && done_time > hit && !cut_pending;
+
+        // The next access starts in the first cycle after the release
+        if (kind != CUT_NONE) begin
+          if ($realtime < hit) begin
+            #(hit - $realtime + 0.01);
+          end
+          wait (!cut_pending);
+        end
+        for (int tries = 0; tries < 20; tries++) begin
+          cut_access(0, follow_addr, '0, first_value, follow_status, after);
+          if (tries == 0) begin
+            first_status = follow_status;
+            if (follow_status == 0 && first_value !== follow_expected) begin
+              note_problem(problems, $sformatf("first access after the release reads %h, expected %h", first_value,
+                                               follow_expected));
+            end
+          end
+          if (follow_status == 0) begin
+            break;
+          end
+        end
+        if (follow_status != 0) begin
+          note_problem(problems, $sformatf("window accesses still end with status %0d after the release",
+                                           follow_status));
+        end
+        if (access == WINDOW_WRITE) begin
+          int half_status;
+          for (int half = 0; half < 2; half++) begin
+            for (int tries = 0; tries < 20; tries++) begin
+              cut_access(0, word_addr(1, 102) + 16'(4 * half), '0, value, half_status, after);
+              if (half_status == 0) begin
+                break;
+              end
+            end
+            word[32*half +: 32] = value;
+          end
+        end
+      end
+    join
+    length = int'($floor((done_time - setup) / 10.0 + 0.5));
+
+    // The transfer itself
+    if (kind == CUT_NONE || kind == CUT_SUPPLY || hit > done_time) begin
+      // Not cut: answered, and a write lands
+      if (status != 0) begin
+        note_problem(problems, $sformatf("ended with status %0d, expected an answer", status));
+      end else if (access != WINDOW_WRITE && value !== expected) begin
+        note_problem(problems, $sformatf("read %h, expected %h", value, expected));
+      end
+      if (access == WINDOW_WRITE && word !== new_word) begin
+        note_problem(problems, $sformatf("word 102 is %h, expected %h", word, new_word));
+      end
+    end else if (cut_resets_apb(kind)) begin
+      // The requester abandons it; a write cut in its setup phase or first access cycle changes
+      // nothing, and a later one may land
+      if (access == WINDOW_WRITE) begin
+        if (hit < setup + 20.0 && word !== old_word) begin
+          note_problem(problems, $sformatf("word 102 is %h after a write cut in its first cycles, expected %h", word,
+                                           old_word));
+        end else if (kind == CUT_BOTH && word !== old_word && word !== new_word) begin
+          note_problem(problems, $sformatf("word 102 is %h, neither the old %h nor the new %h", word, old_word,
+                                           new_word));
+        end else if (word !== old_word && word !== new_word) begin
+          note(ME, $sformatf("window write cut by %s in cycle %s left word 102 at %h (old %h, new %h)",
+                             cut_name(kind), cycle, word, old_word, new_word));
+        end
+      end
+    end else begin
+      // link_rst_n: pslverr once the pclk side can know of the reset, an answer only if correct,
+      // and a write lands only if the memory port took it
+      if (status == 0) begin
+        if (access != WINDOW_WRITE && value !== expected) begin
+          note_problem(problems, $sformatf("answered with %h after link_rst_n, expected %h or pslverr", value,
+                                           expected));
+        end
+        if (hit < done_time - 30.0) begin
+          note_problem(problems, $sformatf("answered %0.1f ns after link_rst_n fell, expected pslverr",
+                                           done_time - hit));
+        end
+      end else if (status != 1) begin
+        note_problem(problems, $sformatf("ended with status %0d, expected pslverr", status));
+      end
+      if (access == WINDOW_WRITE) begin
+        if (status == 0 && word !== new_word) begin
+          note_problem(problems, $sformatf("word 102 is %h after a write that completed, expected %h", word,
+                                           new_word));
+        end else if (hit < setup + 20.0 + 3.0 * link_period && word !== old_word) begin
+          note_problem(problems, $sformatf("word 102 is %h after a write whose first cycles link_rst_n cut, expected %h",
+                                           word, old_word));
+        end else if (word !== old_word && word !== new_word) begin
+          note_problem(problems, $sformatf("word 102 is %h, neither the old %h nor the new %h", word, old_word,
+                                           new_word));
+        end
+      end
+    end
+
+    // The access after the release: pslverr at once only while the link side is in reset
+    if (first_status != 0 && !(cut_resets_link(kind) && first_status == 1)) begin
+      note_problem(problems, $sformatf("first access after the release ended with status %0d", first_status));
+    end
+    if (access == WINDOW_WRITE) begin
+      bank_words[1][102] = word;
+    end
+    if (cut_resets_link(kind)) begin
+      log_held = 0;
+    end
+    if (access == WINDOW_WRITE) begin
+      outcome = $sformatf("status %0d, word 102 %s", status,
+                          choose(word === new_word, "new", choose(word === old_word, "old", "other")));
+    end else begin
+      outcome = $sformatf("status %0d%s", status, choose(status == 0, $sformatf(", data %h", value), ""));
+    end
+    if (in_flight_at_release) begin
+      outcome = {outcome, " (in flight at the release)"};
+    end
+    outcome = {outcome, $sformatf("; first access after the release: status %0d%s", first_status,
+                                  choose(first_status == 0, $sformatf(", data %h", first_value), ""))};
+    wr(A_IRQ_STATUS, 32'hF);
+    cut_verdict(window_name(access), kind, cycle, problems, outcome);
+    cut_recover(kind, $sformatf("run after a %s cut by %s in cycle %s", window_name(access), cut_name(kind), cycle));
+  endtask
+
+  task automatic test_window_cuts();
+    int length;
+    int fails_before = cut_failures;
+    int cases_before = cut_passes + cut_failures;
+    cut_traffic_setup("window cut run");
+    script_put(1, 100, 64'hA100_0100_B100_0100);
+    script_put(1, 101, 64'hA101_0101_B101_0101);
+    script_put(1, 102, 64'hA102_0102_B102_0102);
+    note(ME, "window cuts: S is the edge at which psel rises");
+    for (int access = WINDOW_READ; access <= WINDOW_LOG_PTR; access++) begin
+      cut_window(access, CUT_NONE, 0, length);
+      note(ME, $sformatf("%s: answered at S+%0d with no cut", window_name(access), length));
+      foreach (cut_kinds[k]) begin
+        for (int offset = -1; offset <= length; offset++) begin
+          int unused;
+          cut_window(access, cut_kinds[k], offset, unused);
+        end
+      end
+    end
+    stop_run("end of the window cut run");
+    apb.abort_on_reset = 0;
+    note(ME, $sformatf("window cuts: %0d cases, %0d failed", cut_passes + cut_failures - cases_before,
+                       cut_failures - fails_before));
+  endtask
+
+  // Power requests. R is the pclk edge after which the request pin changes (1 ns later); the
+  // cut falls `offset` pclk cycles after R. iso_ack is sampled at every pclk edge. Once high in
+  // a power-down it stays high, and after presetn it is high from the synchronized release on,
+  // since the sequencer's safe state is isolated and in reset.
+  task automatic watch_power(input real r, input bit want_ack, input cut_t kind, input real hit, input int limit,
+                             output int change, output real first_time, inout string problems);
+    int settled_for = 0;
+    bit in_presetn;
+    bit dropped = 0;
+    change = -1;
+    first_time = -1.0;
+    for (int i = 1; i <= limit; i++) begin
+      @(posedge pclk);
+      if (iso_ack === 1'b1 && (phy_tx_sof !== 1'b0 || phy_tx_data !== '0)) begin
+        note_problem(problems, $sformatf("TX not at link idle with iso_ack high at R+%0d", i));
+      end
+      in_presetn = cut_resets_apb(kind) && $realtime > hit && (cut_pending || $realtime < cut_release + 60.0);
+      if (want_ack && iso_ack !== 1'b1 && !in_presetn && !dropped &&
+          (change >= 0 || (cut_resets_apb(kind) && $realtime > hit))) begin
+        note_problem(problems, $sformatf("iso_ack low at R+%0d with iso_req high, %s", i,
+                                         choose(change >= 0, "after it rose", "after the release of presetn")));
+        dropped = 1;
+      end
+      if (iso_ack === want_ack) begin
+        if (change < 0) begin
+          change = i;
+        end
+        if (first_time < 0.0) begin
+          first_time = $realtime;
+        end
+        settled_for++;
+      end else if (!cut_pending && $realtime > hit) begin
+        // It may move while the cut acts, not after
+        change = -1;
+        settled_for = 0;
+      end
+      if (settled_for >= 6 && !cut_pending && ($realtime > hit + 60.0 || kind == CUT_NONE)) begin
+        return;
+      end
+    end
+    if (change < 0) begin
+      note_problem(problems, $sformatf("iso_ack not %0d within %0d pclk cycles of R", want_ack, limit));
+    end
+  endtask
+
+  task automatic check_forced(input cut_t kind, input bit must_set, input bit must_clear, inout string problems,
+                              inout string outcome);
+    logic [31:0] value;
+    rd(A_IRQ_STATUS, value);
+    if (kind == CUT_NONE && value[I_FORCED]) begin
+      note_problem(problems, "IRQ_STATUS.forced set with no cut");
+    end else if (kind == CUT_SUPPLY && must_set && !value[I_FORCED]) begin
+      note_problem(problems, "IRQ_STATUS.forced not set by a loss with the clamps open");
+    end else if (kind == CUT_SUPPLY && must_clear && value[I_FORCED]) begin
+      note_problem(problems, "IRQ_STATUS.forced set by a loss with the clamps already closed");
+    end
+    outcome = {outcome, $sformatf(", IRQ_STATUS.forced %0d", value[I_FORCED])};
+    wr(A_IRQ_STATUS, 32'hF);
+  endtask
+
+  // Ordered power-down in mid-traffic
+  task automatic cut_power_down(input cut_t kind, input int offset, output int length);
+    logic [31:0] value;
+    int status;
+    bit after;
+    real r;
+    real hit;
+    real rise_time;
+    int rise;
+    string problems = "";
+    string outcome = "";
+    string cycle = cycle_name("R", offset);
+
+    monitor.expect_running = 0;
+    if (kind != CUT_NONE) begin
+      monitor.exempt = 1;
+      partner.exempt = 1;
+    end
+    @(posedge pclk);
+    #0.5;
+    r = $realtime - 0.5 + 10.0;
+    hit = kind == CUT_NONE ? r + 1.0e6 : r + 10.0 * offset + 1.5 + 0.1 * ($urandom % 80);
+    fork
+      begin
+        #(r + 1.0 - $realtime);
+        iso_req = 1'b1;
+      end
+      cut_fire(kind, hit, 60.0);
+      watch_power(r, 1'b1, kind, hit, 400, rise, rise_time, problems);
+      begin
+        if (kind != CUT_NONE) begin
+          #(hit - $realtime + 0.01);
+          wait (!cut_pending);
+          cut_access(0, A_STATUS, '0, value, status, after);
+          if (status != 0 || value[S_DOMAIN_ON]) begin
+            note_problem(problems, $sformatf("first STATUS read after the release: status %0d, STATUS %h", status,
+                                             value));
+          end
+        end
+      end
+    join
+    length = rise;
+    if (rise_time > r + 2750.0) begin
+      note_problem(problems, $sformatf("iso_ack rose at R+%0d, after the drain timeout", rise));
+    end
+
+    // Isolated and in reset while iso_req stays high
+    rd(A_STATUS, value);
+    if (value[S_DOMAIN_ON] || value[S_LINK_UP] || iso_ack !== 1'b1) begin
+      note_problem(problems, $sformatf("STATUS %h and iso_ack %b with iso_req high", value, iso_ack));
+    end
+    rd(A_CTRL, value);
+    if (value != (cut_resets_apb(kind) ? 32'h0 : 32'h1)) begin
+      note_problem(problems, $sformatf("CTRL %h after the power-down", value));
+    end
+    outcome = $sformatf("iso_ack high from R+%0d", rise);
+    check_forced(kind, hit < r + 1.0, rise_time >= 0.0 && hit > rise_time, problems, outcome);
+    cut_verdict("iso_req power-down", kind, cycle, problems, outcome);
+
+    // Up again, into a new run
+    if (!cut_resets_apb(kind)) begin
+      cut_models(CUT_LINK);
+    end
+    set_iso_req(1'b0);
+    cut_recover(kind == CUT_NONE ? CUT_LINK : kind, $sformatf("run after a power-down cut by %s in cycle %s",
+                                                              cut_name(kind), cycle));
+  endtask
+
+  // Power-up, by iso_req falling after an ordered power-down or by pwr_good rising after a
+  // sudden loss, cut in each of its cycles. The engine stays at link idle throughout, since
+  // it may not train until 1024 cycles after the clamps open.
+  task automatic cut_power_up(input bit by_supply, input cut_t kind, input int offset, output int length);
+    logic [31:0] value;
+    int status;
+    bit after;
+    real r;
+    real hit;
+    real fall_time;
+    int fall;
+    string problems = "";
+    string outcome = "";
+    string transfer = choose(by_supply, "pwr_good power-up", "iso_req power-up");
+    string cycle = cycle_name("R", offset);
+
+    // Down first
+    if (by_supply) begin
+      @(posedge pclk);
+      #1.0;
+      pwr_good = 1'b0;
+    end else begin
+      set_iso_req(1'b1);
+    end
+    for (int i = 0; i < 400 && iso_ack !== 1'b1; i++) begin
+      @(posedge pclk);
+    end
+    wr(A_IRQ_STATUS, 32'hF);
+
+    @(posedge pclk);
+    #0.5;
+    r = $realtime - 0.5 + 10.0;
+    hit = kind == CUT_NONE ? r + 1.0e6 : r + 10.0 * offset + 1.5 + 0.1 * ($urandom % 80);
+    fork
+      begin
+        #(r + 1.0 - $realtime);
+        if (by_supply) begin
+          pwr_good = 1'b1;
+        end else begin
+          iso_req = 1'b0;
+        end
+      end
+      cut_fire(kind, hit, 60.0);
+      watch_power(r, 1'b0, kind, hit, 400, fall, fall_time, problems);
+      begin
+        if (kind != CUT_NONE) begin
+          #(hit - $realtime + 0.01);
+          wait (!cut_pending);
+          cut_access(0, A_STATUS, '0, value, status, after);
+          if (status != 0) begin
+            note_problem(problems, $sformatf("first STATUS read after the release: status %0d", status));
+          end
+        end
+      end
+    join
+    length = fall;
+
+    // Powered up, at link idle, with the run as CTRL left it. After link_rst_n the link side
+    // counts its reset edges again before the clamps open.
+    for (int i = 0; i < 40; i++) begin
+      rd_settled(A_STATUS, value);
+      if (value[S_DOMAIN_ON]) begin
+        break;
+      end
+    end
+    if (!value[S_DOMAIN_ON] || value[S_LINK_UP] || iso_ack !== 1'b0) begin
+      note_problem(problems, $sformatf("STATUS %h and iso_ack %b after the power-up", value, iso_ack));
+    end
+    rd_settled(A_CTRL, value);
+    if (value != (cut_resets_apb(kind) ? 32'h0 : 32'h1)) begin
+      note_problem(problems, $sformatf("CTRL %h after the power-up", value));
+    end
+    outcome = $sformatf("iso_ack low from R+%0d", fall);
+    check_forced(kind, fall_time >= 0.0 && hit > fall_time, !by_supply && hit < r + 1.0, problems, outcome);
+    cut_verdict(transfer, kind, cycle, problems, outcome);
+    if (cut_resets_apb(kind)) begin
+      wr(A_THREAD_EN, 32'(cfg_threads));
+      wr(A_CTRL, 32'h1);
+    end
+  endtask
+
+  task automatic test_power_cuts();
+    int length;
+    int fails_before = cut_failures;
+    int cases_before = cut_passes + cut_failures;
+    cut_traffic_setup("power cut run");
+    note(ME, "power cuts: R is the pclk edge after which iso_req or pwr_good changes");
+    cut_power_down(CUT_NONE, 0, length);
+    note(ME, $sformatf("iso_req power-down: iso_ack high at R+%0d with no cut", length));
+    foreach (cut_kinds[k]) begin
+      for (int offset = -1; offset <= length; offset++) begin
+        int unused;
+        cut_power_down(cut_kinds[k], offset, unused);
+      end
+    end
+
+    monitor.expect_running = 0;
+    for (int by_supply = 0; by_supply < 2; by_supply++) begin
+      cut_power_up(by_supply, CUT_NONE, 0, length);
+      note(ME, $sformatf("%s: iso_ack low at R+%0d with no cut", choose(by_supply, "pwr_good power-up",
+                                                                        "iso_req power-up"), length));
+      foreach (cut_kinds[k]) begin
+        for (int offset = -1; offset <= length; offset++) begin
+          int unused;
+          // pwr_good cannot fall before it has risen
+          if (!(by_supply && cut_kinds[k] == CUT_SUPPLY && offset < 0)) begin
+            cut_power_up(by_supply, cut_kinds[k], offset, unused);
+          end
+        end
+      end
+    end
+
+    // Traffic again after the last power-up
+    cut_models(CUT_LINK);
+    cut_recover(CUT_LINK, "run after the power-up cuts");
+    stop_run("end of the power cut run");
+    apb.abort_on_reset = 0;
+    note(ME, $sformatf("power cuts: %0d cases, %0d failed", cut_passes + cut_failures - cases_before,
+                       cut_failures - fails_before));
+  endtask
+
   // Main sequence
 
   task automatic finish_bench();
@@ -3321,7 +4471,9 @@ module lex_tb;
 
     case (test_name)
       "workload": watchdog_ns = 150000.0;
-      "resets": watchdog_ns = 250000.0;
+      "resets": watchdog_ns = 400000.0;
+      "power": watchdog_ns = 450000.0;
+      "reset_edges": watchdog_ns = 400000.0;
       default: watchdog_ns = 120000.0;
     endcase
     if (link_period > 1.0) begin
@@ -3341,14 +4493,23 @@ module lex_tb;
       "module": test_module();
       "link": test_link();
       "checker": test_checker();
-      "power": test_power();
+      "power": begin
+        test_power();
+        test_power_cuts();
+      end
       "clocks": test_clocks();
-      "resets": test_resets();
+      "resets": begin
+        test_resets();
+        test_window_cuts();
+      end
       "restart": test_restart();
       "registers": test_registers();
       "scripts": test_scripts();
       "protocol": test_protocol();
-      "reset_edges": test_reset_edges();
+      "reset_edges": begin
+        test_reset_edges();
+        test_snapshot_cuts();
+      end
       default: fail(ME, $sformatf("unknown test %s", test_name));
     endcase
     if (scan_out !== '0) begin
