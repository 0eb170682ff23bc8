diff --git a/tb/lex_tb.sv b/tb/lex_tb.sv
index 0e231bc..a024fd5 100644
--- a/tb/lex_tb.sv
+++ b/tb/lex_tb.sv
@@ -5454,6 +5454,119 @@ module lex_tb;
     iso_watch = 1;
   endtask
 
+  // The TX clamps at the pins: while iso_ack is high the clamps must be closed, so the pins must
+  // show link idle. Seen at any change of either, with the time the pins last left link idle.
+  bit open_watch = 0;
+  int open_breaks = 0;
+  real open_break_time = -1.0;
+  real tx_busy_last = -1.0;
+  real tx_idle_since = -1.0;
+
+  // Checked 1 ps after the change, since the clamps and iso_ack may move at one pclk edge
+  always @(phy_tx_sof or phy_tx_data or iso_ack) begin
+    #0.001;
+    if (open_watch && (phy_tx_sof !== 1'b0 || phy_tx_data !== '0)) begin
+      tx_busy_last = $realtime;
+      tx_idle_since = -1.0;
+      if (iso_ack === 1'b1) begin
+        if (open_breaks == 0) begin
+          open_break_time = $realtime;
+        end
+        open_breaks++;
+      end
+    end else if (open_watch && tx_idle_since < 0.0) begin
+      tx_idle_since = $realtime;
+    end
+  end
+
+  task automatic open_start();
+    open_breaks = 0;
+    open_break_time = -1.0;
+    tx_busy_last = (phy_tx_sof !== 1'b0 || phy_tx_data !== '0) ? $realtime : -1.0;
+    tx_idle_since = tx_busy_last < 0.0 ? $realtime : -1.0;
+    open_watch = 1;
+  endtask
+
+  // Pins not at link idle now: they hold a beat while clk_link is stopped, until the clamps close
+  function automatic bit tx_busy_now();
+    return phy_tx_sof !== 1'b0 || phy_tx_data !== '0;
+  endfunction
+
+  function automatic string open_problems(real r);
+    if (open_breaks == 0) begin
+      return "";
+    end
+    return $sformatf("iso_ack high with the TX pins away from link idle (clamps open) %0d times, first %0.1f ns after R",
+                     open_breaks, open_break_time - r);
+  endfunction
+
+  // iso_ack level at edge e counted from r, X if not sampled
+  function automatic logic iso_at(real r, int e);
+    foreach (iso_trace[i]) begin
+      if (edges_between(r, iso_trace[i].edge_time) == e) begin
+        return iso_trace[i].level;
+      end
+    end
+    return 1'bx;
+  endfunction
+
+  // Changes of iso_ack over the trace as text, such as "0 from R-8, 1 from R+3"
+  function automatic string iso_text(real r, string name = "R");
+    string text = "";
+    logic level = 1'b0;
+    foreach (iso_trace[i]) begin
+      if (i == 0 || iso_trace[i].level !== level) begin
+        level = iso_trace[i].level;
+        text = {text, text == "" ? "" : ", ", $sformatf("%b from %s", level,
+                cycle_name(name, edges_between(r, iso_trace[i].edge_time)))};
+      end
+    end
+    return text == "" ? "not sampled" : text;
+  endfunction
+
+  // Number of rises and falls of iso_ack from edge `first` to edge `last`, counted from r
+  function automatic void iso_moves(input real r, input int first, input int last, output int rises, output int falls,
+                                    output int first_rise, output int first_fall);
+    logic level = 1'b0;
+    bit started = 0;
+    rises = 0;
+    falls = 0;
+    first_rise = NO_EDGE;
+    first_fall = NO_EDGE;
+    foreach (iso_trace[i]) begin
+      int e = edges_between(r, iso_trace[i].edge_time);
+      if (e < first || e > last) begin
+        continue;
+      end
+      if (!started) begin
+        started = 1;
+      end else if (level === 1'b0 && iso_trace[i].level === 1'b1) begin
+        rises++;
+        if (first_rise == NO_EDGE) begin
+          first_rise = e;
+        end
+      end else if (level === 1'b1 && iso_trace[i].level === 1'b0) begin
+        falls++;
+        if (first_fall == NO_EDGE) begin
+          first_fall = e;
+        end
+      end
+      level = iso_trace[i].level;
+    end
+  endfunction
+
+  // STATUS reads of the train with domain_on at `level` that show an edge from `first` to `last`
+  function automatic int domain_reads(int first, int last, logic level);
+    int count = 0;
+    foreach (train_edge[i]) begin
+      int e = train_edge[i] - read_lag;
+      if (e >= first && e <= last && train_value[i][S_DOMAIN_ON] === level) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   // First edge from `first` on, counted from r, at which iso_ack reads `level`
   function automatic int iso_edge(real r, int first, logic level);
     foreach (iso_trace[i]) begin
@@ -5563,6 +5676,8 @@ module lex_tb;
     int off;
     int rise;
     int fall;
+    int rises;
+    int falls;
     string problems = "";
     string outcome;
 
@@ -5576,6 +5691,7 @@ module lex_tb;
     partner.exempt = 1;
     frame_start();
     iso_start();
+    open_start();
     presetn_pulse(r);
 
     rd_settled(A_STATUS, value);
@@ -5587,17 +5703,32 @@ module lex_tb;
       note_problem(problems, $sformatf("domain_on read 0 first at %s, expected by R+%0d", r_text(off),
                                        RUNNING_DOMAIN_OFF_LAST));
     end
-    rise = iso_edge(r, -5, 1'b1);
-    fall = rise == NO_EDGE ? NO_EDGE : iso_edge(r, rise, 1'b0);
-    if (rise == NO_EDGE) begin
-      note_problem(problems, "iso_ack never rose");
-    end
     wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after presetn with clk_link running");
     wait_pclk(4);
     frame_watch = 0;
-    fall = rise == NO_EDGE ? NO_EDGE : iso_edge(r, rise, 1'b0);
-    if (rise != NO_EDGE && fall == NO_EDGE) begin
-      note_problem(problems, "iso_ack still high with domain_on 1 again");
+    open_watch = 0;
+
+    // iso_ack in every pclk cycle of presetn and after: low while the TX still sends, one rise
+    // after the closure, by R+9, and high only while domain_on reads 0
+    iso_moves(r, -6, edges_since(r), rises, falls, rise, fall);
+    note_problem(problems, open_problems(r));
+    if (iso_at(r, -6) !== 1'b0) begin
+      note_problem(problems, $sformatf("iso_ack %b at R-6, before presetn, with the domain on", iso_at(r, -6)));
+    end
+    if (rises != 1 || falls != 1) begin
+      note_problem(problems, $sformatf("iso_ack rose %0d times and fell %0d times (%s), expected once each", rises,
+                                       falls, iso_text(r)));
+    end
+    if (rise == NO_EDGE || rise > RUNNING_DOMAIN_OFF_LAST) begin
+      note_problem(problems, $sformatf("iso_ack rose first at %s, expected by R+%0d", r_text(rise),
+                                       RUNNING_DOMAIN_OFF_LAST));
+    end else if (tx_busy_last > r + 10.0 * rise) begin
+      note_problem(problems, $sformatf("iso_ack rose at %s, before the TX pins last left link idle %0.1f ns after R",
+                                       r_text(rise), tx_busy_last - r));
+    end
+    if (rise != NO_EDGE && fall != NO_EDGE && domain_reads(rise + 3, fall - 3, 1'b1) > 0) begin
+      note_problem(problems, $sformatf("domain_on read 1 between %s and %s while iso_ack was high from %s",
+                                       r_text(rise + 3), r_text(fall - 3), r_text(rise)));
     end
     if (irq_edge(r, r, 1'b1) != NO_EDGE) begin
       note_problem(problems, $sformatf("irq rose at %s with IRQ_ENABLE.forced set", r_text(irq_edge(r, r, 1'b1))));
@@ -5610,8 +5741,8 @@ module lex_tb;
     if (frames_whole == 0) begin
       note_problem(problems, "no frame on the TX pins after presetn fell");
     end
-    outcome = $sformatf("domain_on 0 first at %s, iso_ack 1 from %s to %s, forced 0, %0d whole frames after presetn fell and none cut",
-                        r_text(off), r_text(rise), r_text(fall), frames_whole);
+    outcome = $sformatf("domain_on 0 first at %s, iso_ack %s, TX at link idle from %0.1f ns after R, forced 0, %0d whole frames after presetn fell and none cut",
+                        r_text(off), iso_text(r), tx_busy_last - r, frames_whole);
     case_verdict("presetn in mid-traffic with clk_link running", problems, outcome);
     wr(A_IRQ_STATUS, 32'hF);
     wr(A_IRQ_ENABLE, 32'h0);
@@ -5778,6 +5909,738 @@ module lex_tb;
     test_presetn_power_down(1);
   endtask
 
+  // presetn during the power handshake
+
+  localparam int DRAIN_STOPPED [8] = '{0, 1, 2, 3, 4, 128, 248, 250};
+  localparam int LOSS_STOPPED [6] = '{-4, -2, 0, 1, 2, 3};
+
+  // P is the pclk edge after which iso_req or pwr_good changes (1 ns later). presetn at its
+  // minimum length has its edge 1 at P + k, so it falls 8 ns before that edge, and R is edge 6.
+  task automatic presetn_at(input real edge_one, output real r);
+    real link_ns;
+    real apb_ns;
+    minimum_reset_lengths(link_ns, apb_ns);
+    #(edge_one - 8.0 - $realtime);
+    presetn = 1'b0;
+    #(apb_ns);
+    presetn = 1'b1;
+    r = $realtime + 8.0;
+  endtask
+
+  // A pclk edge far enough ahead for presetn to fall `lead` cycles before it
+  task automatic next_p(input int lead, output real p);
+    @(posedge pclk);
+    p = $realtime + 10.0 * (lead > 0 ? lead + 1 : 1);
+  endtask
+
+  // The pclk edge, counted from r, at or just before time t
+  function automatic int edge_before(real r, real t);
+    return int'($floor((t - r) / 10.0 + 0.001));
+  endfunction
+
+  function automatic string p_text(int edge_index);
+    return edge_index == NO_EDGE ? "no edge" : cycle_name("P", edge_index);
+  endfunction
+
+  // Edges from `first` to `last`, counted from p, at which iso_ack was sampled away from `level`
+  function automatic string iso_away(real p, int first, int last, logic level);
+    int count = 0;
+    int earliest = NO_EDGE;
+    foreach (iso_trace[i]) begin
+      int e = edges_between(p, iso_trace[i].edge_time);
+      if (e >= first && e <= last && iso_trace[i].level !== level) begin
+        count++;
+        if (earliest == NO_EDGE) begin
+          earliest = e;
+        end
+      end
+    end
+    if (count == 0) begin
+      return "";
+    end
+    return $sformatf("iso_ack %0s at %0d edges from %s to %s, first at %s", level ? "low" : "high", count,
+                     p_text(first), p_text(last), p_text(earliest));
+  endfunction
+
+  // The case's own verdict, with the problems of the watchers added
+  function automatic void handshake_verdict(string what, real r, string problems, string outcome);
+    note_problem(problems, open_problems(r));
+    case_verdict(what, problems, outcome);
+  endfunction
+
+  // Traffic with a beat held on the TX pins: clk_link stops just after a rising edge that
+  // put data on them, so the pins keep it until the clamps close
+  task automatic stop_on_beat();
+    monitor.expect_running = 0;
+    monitor.exempt = 1;
+    partner.exempt = 1;
+    do begin
+      @(posedge clk_link);
+      #0.1;
+    end while (!tx_busy_now());
+    link_clock_on = 0;
+  endtask
+
+  // iso_req power-down in mid-traffic with clk_link running, cut by presetn in each pclk cycle
+  // from before iso_req rises to the rise of iso_ack: iso_ack low until the clamps close, then
+  // high by R+9 and for as long as iso_req stays high; whole frames only
+  task automatic drain_running(input int k);
+    logic [31:0] value;
+    real p;
+    real r;
+    int rises;
+    int falls;
+    int rise;
+    int fall;
+    int last;
+    string problems = "";
+    string what = $sformatf("presetn in pclk cycle P+%0d of an iso_req power-down, clk_link running", k);
+
+    monitor.expect_running = 0;
+    monitor.exempt = 1;
+    partner.exempt = 1;
+    frame_start();
+    iso_start();
+    open_start();
+    next_p(0, p);
+    fork
+      begin
+        #(p + 1.0 - $realtime);
+        iso_req = 1'b1;
+      end
+      presetn_at(p + 10.0 * k, r);
+    join
+    rd_settled(A_STATUS, value);
+    read_train(A_STATUS, r, 1, 24);
+    wait_pclk(10);
+    last = edges_since(r);
+    frame_watch = 0;
+    open_watch = 0;
+    iso_moves(r, -6 - k, last, rises, falls, rise, fall);
+    if (iso_at(r, -6 - k) !== 1'b0) begin
+      note_problem(problems, $sformatf("iso_ack %b before iso_req rose", iso_at(r, -6 - k)));
+    end
+    if (rises != 1 || falls != 0) begin
+      note_problem(problems, $sformatf("iso_ack rose %0d times and fell %0d times with iso_req high (%s), expected one rise",
+                                       rises, falls, iso_text(r)));
+    end
+    if (rise == NO_EDGE || rise > RUNNING_DOMAIN_OFF_LAST) begin
+      note_problem(problems, $sformatf("iso_ack rose first at %s, expected by R+%0d", r_text(rise),
+                                       RUNNING_DOMAIN_OFF_LAST));
+    end
+    if (domain_reads(RUNNING_DOMAIN_OFF_LAST, last, 1'b1) > 0 ||
+        (rise != NO_EDGE && domain_reads(rise + 3, last, 1'b1) > 0)) begin
+      note_problem(problems, $sformatf("domain_on read 1 after %s with iso_req high", r_text(rise == NO_EDGE ||
+                                       rise + 3 > RUNNING_DOMAIN_OFF_LAST ? RUNNING_DOMAIN_OFF_LAST : rise + 3)));
+    end
+    if (iso_ack !== 1'b1) begin
+      note_problem(problems, "iso_ack low at the end with iso_req high");
+    end
+    note_problem(problems, frame_problems());
+    handshake_verdict(what, r, problems, $sformatf("iso_ack %s, TX left link idle last %0.1f ns after R, %0d whole frames",
+                                                   iso_text(r), tx_busy_last - r, frames_whole));
+    set_iso_req(1'b0);
+    cut_recover(CUT_APB, what);
+  endtask
+
+  // The same with clk_link stopped and a beat held on the TX pins: the clamps stay open and the
+  // pins hold the beat until the drain timeout, which starts again at edge R+3, closes them; so
+  // iso_ack stays low until then and rises after it, with IRQ_STATUS.forced set
+  task automatic drain_stopped(input int k);
+    logic [31:0] value;
+    logic [31:0] held_data;
+    logic held_sof;
+    real p;
+    real r;
+    int drop_edge;
+    int rises;
+    int falls;
+    int rise;
+    int fall;
+    int last;
+    string problems = "";
+    string what = $sformatf("presetn in pclk cycle P+%0d of an iso_req power-down, clk_link stopped with a beat on the TX pins", k);
+
+    stop_on_beat();
+    held_data = phy_tx_data;
+    held_sof = phy_tx_sof;
+    wait_pclk(4);
+    iso_start();
+    open_start();
+    next_p(0, p);
+    fork
+      begin
+        #(p + 1.0 - $realtime);
+        iso_req = 1'b1;
+      end
+      presetn_at(p + 10.0 * k, r);
+    join
+    rd_settled(A_STATUS, value);
+    read_train(A_STATUS, r, 1, CLOSE_LAST + 12);
+    last = edges_since(r);
+    open_watch = 0;
+
+    // The pins change once, from the held beat to link idle, when the clamps close
+    drop_edge = NO_EDGE;
+    if (tx_busy_now() || tx_idle_since < 0.0) begin
+      note_problem(problems, "TX pins still away from link idle");
+    end else begin
+      drop_edge = edge_before(r, tx_idle_since);
+    end
+    iso_moves(r, -6 - k, last, rises, falls, rise, fall);
+    if (drop_edge == NO_EDGE || drop_edge < CLOSE_FIRST - 1 || drop_edge > CLOSE_LAST) begin
+      note_problem(problems, $sformatf("TX pins left the held beat after %s, expected the drain timeout from R+%0d to R+%0d",
+                                       r_text(drop_edge), CLOSE_FIRST, CLOSE_LAST));
+    end
+    if (rises != 1 || falls != 0 || rise == NO_EDGE || drop_edge == NO_EDGE || rise < drop_edge ||
+        rise > drop_edge + 3) begin
+      note_problem(problems, $sformatf("iso_ack %s, expected low up to the closure and high from within three edges after it",
+                                       iso_text(r)));
+    end
+    if (drop_edge != NO_EDGE && (domain_reads(-10, drop_edge - 1, 1'b0) > 0 ||
+        domain_reads(drop_edge + 3, last, 1'b1) > 0)) begin
+      note_problem(problems, "domain_on not 1 before the closure and 0 from three edges after it");
+    end
+    rd(A_IRQ_STATUS, value);
+    if (!value[I_FORCED]) begin
+      note_problem(problems, "IRQ_STATUS.forced not set by the drain timeout");
+    end
+    handshake_verdict(what, r, problems, $sformatf("TX pins held the beat up to %s, iso_ack %s, IRQ_STATUS.forced %0d",
+                                                   r_text(drop_edge), iso_text(r), value[I_FORCED]));
+    iso_watch = 0;
+    wr(A_IRQ_STATUS, 32'hF);
+    set_iso_req(1'b0);
+    link_clock_on = 1;
+    cut_recover(CUT_APB, what);
+  endtask
+
+  // Sudden loss of pwr_good at P with presetn's edge 1 at P + k, before, in or after presetn:
+  // the clamps close at once, iso_ack is low before the loss while the clamps were open, and
+  // high from three edges after it for as long as pwr_good stays low
+  task automatic loss_cut(input bit stopped, input int k);
+    logic [31:0] value;
+    real p;
+    real r;
+    int first;
+    int last;
+    bit clamped;
+    string problems = "";
+    string what = $sformatf("presetn in pclk cycle %s of a pwr_good loss at P, clk_link %0s", p_text(k),
+                            stopped ? "stopped with a beat on the TX pins" : "running");
+
+    if (stopped) begin
+      stop_on_beat();
+      wait_pclk(4);
+    end else begin
+      monitor.expect_running = 0;
+      monitor.exempt = 1;
+      partner.exempt = 1;
+    end
+    iso_start();
+    open_start();
+    next_p(k < 0 ? -k + 1 : 0, p);
+    first = -1 - (k < 0 ? -k + 1 : 0);
+    fork
+      begin
+        #(p + 1.0 - $realtime);
+        pwr_good = 1'b0;
+        #0.05;
+        clamped = !tx_busy_now();
+      end
+      presetn_at(p + 10.0 * k, r);
+    join
+    rd_settled(A_STATUS, value);
+    read_train(A_STATUS, r, 1, 30);
+    last = edges_since(p);
+    open_watch = 0;
+    if (!clamped) begin
+      note_problem(problems, "TX pins not at link idle 0.05 ns after pwr_good fell");
+    end
+    if (tx_busy_last > p + 1.01) begin
+      note_problem(problems, $sformatf("TX pins away from link idle %0.2f ns after the loss", tx_busy_last - p - 1.0));
+    end
+    note_problem(problems, iso_away(p, first, 0, 1'b0));
+    note_problem(problems, iso_away(p, 3, last, 1'b1));
+    if (domain_reads(-10, 100, 1'b1) > 0) begin
+      note_problem(problems, "domain_on read 1 after the release with pwr_good low");
+    end
+    rd(A_IRQ_STATUS, value);
+    handshake_verdict(what, r, problems, $sformatf("iso_ack %s, TX clamped at once, domain_on 0 after the release, IRQ_STATUS.forced %0d (not judged)",
+                                                   iso_text(p, "P"), value[I_FORCED]));
+    iso_watch = 0;
+    wr(A_IRQ_STATUS, 32'hF);
+    pwr_good = 1'b1;
+    link_clock_on = 1;
+    cut_recover(CUT_APB, what);
+  endtask
+
+  // Power-up by iso_req falling at P after an ordered power-down, with clk_link running.
+  // presetn's edge 1 at P + k (or, with presetn at no edge, iso_req raised again at P + k). The
+  // clamps open at the iso_ack fall of the power-up with no cut, at P + ack_fall at the earliest
+  // as seen by iso_ack. Before that iso_ack must stay high; a power-up that presetn or iso_req
+  // cuts before the clamps open leaves them closed. If the clamps did open first, iso_ack falls
+  // there and rises again after the ordered power-down.
+  int ack_fall = -1;
+
+  task automatic power_down_first();
+    set_iso_req(1'b1);
+    for (int i = 0; i < 400 && iso_ack !== 1'b1; i++) begin
+      @(posedge pclk);
+    end
+    wait_pclk(8);
+  endtask
+
+  task automatic measure_power_up();
+    real p;
+    power_down_first();
+    iso_start();
+    next_p(0, p);
+    #(p + 1.0 - $realtime);
+    iso_req = 1'b0;
+    wait_pclk(60);
+    ack_fall = iso_edge(p, 0, 1'b0);
+    note(ME, $sformatf("power-up from iso_req falling at P: iso_ack low from %s with no cut", p_text(ack_fall)));
+    iso_watch = 0;
+  endtask
+
+  // Judges the power-up from iso_ack over [P-2, end] and domain_on over the read train, whose
+  // edges are counted from r. `again` is the edge from P at which the sequencer may start a new
+  // power-up at the earliest, so the final fall may come no sooner than 16 edges after it.
+  function automatic string power_up_problems(real p, real r, int again, int last, output string path);
+    string problems = "";
+    int rises;
+    int falls;
+    int rise;
+    int fall;
+    int shift = edges_between(p, r);
+    iso_moves(p, -2, last, rises, falls, rise, fall);
+    path = "";
+    if (iso_at(p, -2) !== 1'b1) begin
+      note_problem(problems, "iso_ack low before the power-up");
+    end
+    if (fall == NO_EDGE) begin
+      note_problem(problems, $sformatf("iso_ack never fell (%s)", iso_text(p, "P")));
+    end else if (fall >= ack_fall - 1 && fall <= ack_fall + 1 && rises >= 1) begin
+      // The clamps opened first: down again, then up
+      int second_fall;
+      int unused_rises;
+      int unused_falls;
+      int second_rise;
+      path = "clamps opened first";
+      iso_moves(p, fall, last, unused_rises, unused_falls, second_rise, second_fall);
+      if (rises != 1 || falls != 2) begin
+        note_problem(problems, $sformatf("iso_ack %s, expected a fall at the opening, one rise after the closure and a fall in the new power-up",
+                                         iso_text(p, "P")));
+      end else if (second_rise - shift > RUNNING_DOMAIN_OFF_LAST) begin
+        note_problem(problems, $sformatf("iso_ack rose again at %s, expected by R+%0d", r_text(second_rise - shift),
+                                         RUNNING_DOMAIN_OFF_LAST));
+      end
+    end else if (fall < again + 16 || rises != 0 || falls != 1) begin
+      note_problem(problems, $sformatf("iso_ack %s: it fell with the clamps closed (the power-up with no cut has it low from %s, and a new one may open them no sooner than %s)",
+                                       iso_text(p, "P"), p_text(ack_fall), p_text(again + 16)));
+    end else begin
+      path = "clamps closed until a new power-up";
+      if (domain_reads(-100, fall - shift - 3, 1'b1) > 0) begin
+        note_problem(problems, $sformatf("domain_on read 1 before %s while iso_ack stayed high",
+                                         r_text(fall - shift - 3)));
+      end
+    end
+    if (iso_ack !== 1'b0) begin
+      note_problem(problems, "iso_ack still high at the end");
+    end
+    return problems;
+  endfunction
+
+  task automatic power_up_cut(input int k);
+    logic [31:0] value;
+    real p;
+    real r;
+    int last;
+    string path;
+    string problems;
+    string what = $sformatf("presetn in pclk cycle P+%0d of a power-up from iso_req falling at P, clk_link running", k);
+
+    power_down_first();
+    iso_start();
+    open_start();
+    next_p(0, p);
+    fork
+      begin
+        #(p + 1.0 - $realtime);
+        iso_req = 1'b0;
+      end
+      presetn_at(p + 10.0 * k, r);
+    join
+    rd_settled(A_STATUS, value);
+    read_train(A_STATUS, r, 1, 3 + POWER_UP_EDGES + 12);
+    wait_status(S_DOMAIN_ON, 1, 1000.0, what);
+    wait_pclk(2);
+    last = edges_since(p);
+    open_watch = 0;
+    problems = power_up_problems(p, r, k + 5 + 3, last, path);
+    handshake_verdict(what, r, problems, $sformatf("iso_ack %s, %s", iso_text(p, "P"), path));
+    iso_watch = 0;
+  endtask
+
+  // iso_req raised again at P + k in the power-up, with no presetn
+  task automatic power_up_iso_req(input int k);
+    logic [31:0] value;
+    real p;
+    int last;
+    int rises;
+    int falls;
+    int rise;
+    int fall;
+    string problems = "";
+    string what = $sformatf("iso_req raised again in pclk cycle P+%0d of a power-up from iso_req falling at P, clk_link running", k);
+
+    power_down_first();
+    iso_start();
+    open_start();
+    next_p(0, p);
+    #(p + 1.0 - $realtime);
+    iso_req = 1'b0;
+    #(p + 10.0 * k + 1.0 - $realtime);
+    iso_req = 1'b1;
+    read_train(A_STATUS, p, 1, k + 40);
+    last = edges_since(p);
+    open_watch = 0;
+    iso_moves(p, -2, last, rises, falls, rise, fall);
+    if (fall == NO_EDGE) begin
+      if (domain_reads(-100, last, 1'b1) > 0) begin
+        note_problem(problems, "domain_on read 1 while iso_ack stayed high");
+      end
+    end else if (fall >= ack_fall - 1 && fall <= ack_fall + 1 && rises == 1 && falls == 1) begin
+      if (rise > fall + 12) begin
+        note_problem(problems, $sformatf("iso_ack %s: slow ordered power-down after the opening", iso_text(p, "P")));
+      end
+    end else begin
+      note_problem(problems, $sformatf("iso_ack %s: it fell with the clamps closed (the power-up with no cut has it low from %s)",
+                                       iso_text(p, "P"), p_text(ack_fall)));
+    end
+    if (iso_ack !== 1'b1) begin
+      note_problem(problems, "iso_ack low at the end with iso_req high");
+    end
+    handshake_verdict(what, p, problems, $sformatf("iso_ack %s", iso_text(p, "P")));
+    iso_watch = 0;
+  endtask
+
+  // With clk_link stopped: presetn in the settle count (iso_req falls with the clock stopped), or
+  // in a power-up that the clock stopped `edges` link edges after iso_req fell, before the clamps
+  // opened. iso_ack stays high and the clamps closed; in the power-up the drain timeout forces
+  // the domain off after the release without IRQ_STATUS.forced. Once clk_link runs, VDD_SW
+  // powers up.
+  task automatic stopped_power_up_cut(input int edges, input int k);
+    logic [31:0] value;
+    real p;
+    real r;
+    real restart;
+    int last;
+    int fall;
+    bit in_settle = edges < 0;
+    string problems = "";
+    string what = in_settle ?
+        $sformatf("presetn in pclk cycle P+%0d of the settle count from iso_req falling at P, clk_link stopped", k) :
+        $sformatf("presetn in a power-up with clk_link stopped %0d link edges after iso_req fell, clamps not yet open", edges);
+
+    power_down_first();
+    if (in_settle) begin
+      link_clock_on = 0;
+      wait_pclk(4);
+    end
+    iso_start();
+    open_start();
+    idle_start();
+    next_p(0, p);
+    #(p + 1.0 - $realtime);
+    iso_req = 1'b0;
+    if (!in_settle) begin
+      wait_link(edges);
+      link_clock_on = 0;
+      wait_pclk(4);
+      rd(A_STATUS, value);
+      if (value[S_DOMAIN_ON] || iso_ack !== 1'b1) begin
+        note_problem(problems, $sformatf("not placed: STATUS %h and iso_ack %b before presetn", value, iso_ack));
+      end
+      k = edges_since(p) + 2;
+    end
+    presetn_at(p + 10.0 * k, r);
+    rd_settled(A_STATUS, value);
+    read_train(A_STATUS, r, 1, in_settle ? 40 : CLOSE_LAST + 12);
+    last = edges_since(p);
+    note_problem(problems, iso_away(p, -2, last, 1'b1));
+    if (domain_reads(-100, 1000, 1'b1) > 0) begin
+      note_problem(problems, "domain_on read 1 with clk_link stopped");
+    end
+    rd(A_IRQ_STATUS, value);
+    if (value[I_FORCED]) begin
+      note_problem(problems, "IRQ_STATUS.forced set, although the clamps never opened");
+    end
+    if (idle_breaks > 0) begin
+      note_problem(problems, "TX pins left link idle");
+    end
+
+    // The clock runs again
+    @(posedge pclk);
+    #1.0;
+    link_clock_on = 1;
+    restart = $realtime + 9.0;
+    wait_pclk(POWER_UP_EDGES + 4);
+    fall = iso_edge(restart, 0, 1'b0);
+    if (fall == NO_EDGE || fall > POWER_UP_EDGES) begin
+      note_problem(problems, $sformatf("iso_ack fell %0d pclk edges after clk_link started again, expected by %0d", fall,
+                                       POWER_UP_EDGES));
+    end
+    idle_watch = 0;
+    open_watch = 0;
+    handshake_verdict(what, r, problems, $sformatf("iso_ack %s, domain_on 0 and IRQ_STATUS.forced 0 with the clock stopped, iso_ack low %0d edges after it started",
+                                                   iso_text(p, "P"), fall));
+    iso_watch = 0;
+    wr(A_IRQ_STATUS, 32'hF);
+  endtask
+
+  // Erratum: presetn after a drain timeout forced the domain off with clk_link stopped and
+  // iso_req high. iso_ack stays high through presetn and after.
+  task automatic forced_off_stopped();
+    logic [31:0] value;
+    real p;
+    real r;
+    int last;
+    string problems = "";
+    string what = "presetn after a drain timeout with clk_link stopped and iso_req high";
+
+    link_clock_on = 0;
+    wait_pclk(4);
+    set_iso_req(1'b1);
+    wait_pclk(CLOSE_LAST + 8);
+    rd(A_STATUS, value);
+    if (value[S_DOMAIN_ON] || iso_ack !== 1'b1) begin
+      note_problem(problems, $sformatf("not placed: STATUS %h and iso_ack %b after the drain timeout", value, iso_ack));
+    end
+    iso_start();
+    open_start();
+    next_p(0, p);
+    presetn_at(p + 10.0, r);
+    rd_settled(A_STATUS, value);
+    read_train(A_STATUS, r, 1, 40);
+    last = edges_since(p);
+    open_watch = 0;
+    note_problem(problems, iso_away(p, -1, last, 1'b1));
+    if (domain_reads(-100, 1000, 1'b1) > 0) begin
+      note_problem(problems, "domain_on read 1 after the release");
+    end
+    handshake_verdict(what, r, problems, $sformatf("iso_ack %s, domain_on 0 after the release", iso_text(r)));
+    iso_watch = 0;
+    wr(A_IRQ_STATUS, 32'hF);
+    link_clock_on = 1;
+    set_iso_req(1'b0);
+    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), what);
+  endtask
+
+  // Erratum: STATUS.link_clock after the release with clk_link stopped, the clock stopped at
+  // eight phases of a pclk cycle so that its activity count stands at every second value
+  task automatic link_clock_after_release();
+    logic [31:0] value;
+    real r;
+    int seen = 0;
+    int early_reads = 0;
+    string problems = "";
+    for (int phase = 0; phase < 16; phase += 2) begin
+      @(posedge pclk);
+      link_clock_on = 1;
+      wait_link(16 + phase);
+      link_clock_on = 0;
+      wait_pclk(20);
+      rd(A_STATUS, value);
+      early_reads += value[S_LINK_CLOCK];
+      presetn_pulse(r);
+      rd_settled(A_STATUS, value);
+      read_train(A_STATUS, r, 1, 24);
+      foreach (train_value[i]) begin
+        if (train_value[i][S_LINK_CLOCK]) begin
+          seen++;
+          note_problem(problems, $sformatf("link_clock read 1 at %s with clk_link stopped %0d edges into the pclk cycle",
+                                           r_text(train_edge[i] - read_lag), 16 + phase));
+          break;
+        end
+      end
+      link_clock_on = 1;
+      wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after a link_clock case");
+    end
+    if (early_reads > 0) begin
+      note_problem(problems, $sformatf("link_clock read 1 before presetn in %0d stops", early_reads));
+    end
+    case_verdict("STATUS.link_clock after presetn with clk_link stopped, eight stops", problems,
+                 "link_clock 0 in every read from the release to R+24");
+  endtask
+
+  // Erratum: IRQ_STATUS.done at the release with STATUS.done 1 across presetn, a finished run
+  // with clk_link stopped
+  task automatic done_across_presetn();
+    logic [31:0] value;
+    real r;
+    int set_reads = 0;
+    string problems = "";
+    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up before the done case");
+    default_config();
+    finite_scripts(0, 7);
+    write_config();
+    start_run("done run");
+    wait_done(20000, "done run");
+    rd(A_STATUS, value);
+    if (!value[S_DONE]) begin
+      note_problem(problems, "not placed: STATUS.done 0 after the run");
+    end
+    monitor.expect_running = 0;
+    monitor.exempt = 1;
+    partner.exempt = 1;
+    link_clock_on = 0;
+    wait_pclk(20);
+    wr(A_IRQ_STATUS, 32'hF);
+    presetn_pulse(r);
+    rd_settled(A_STATUS, value);
+    wr(A_IRQ_ENABLE, 32'h2);
+    irq_start();
+    read_train(A_IRQ_STATUS, r, 1, 30);
+    foreach (train_value[i]) begin
+      set_reads += train_value[i][I_DONE];
+    end
+    rd(A_STATUS, value);
+    if (set_reads > 0) begin
+      note_problem(problems, $sformatf("IRQ_STATUS.done read 1 in %0d reads after the release", set_reads));
+    end
+    if (irq_edge(r, r, 1'b1) != NO_EDGE) begin
+      note_problem(problems, $sformatf("irq rose at %s with IRQ_ENABLE.done set", r_text(irq_edge(r, r, 1'b1))));
+    end
+    case_verdict("IRQ_STATUS.done after presetn with STATUS.done 1 and clk_link stopped", problems,
+                 $sformatf("IRQ_STATUS.done 0 and irq low to R+30, STATUS %h", value));
+    wr(A_IRQ_STATUS, 32'hF);
+    wr(A_IRQ_ENABLE, 32'h0);
+    irq_watch = 0;
+    link_clock_on = 1;
+    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after the done case");
+    monitor.exempt = 0;
+    partner.exempt = 0;
+  endtask
+
+  // Erratum: IRQ_STATUS.error set again at the release for an error event that the pclk side
+  // had already taken. clk_link stops while the event is raised, so that the clk_link side
+  // never sees it taken; the stop moves later by four cycles until the event reaches pclk.
+  task automatic error_across_presetn();
+    logic [31:0] value;
+    real r;
+    int set_reads = 0;
+    int lag = -1;
+    string problems = "";
+    cut_traffic_setup("error run");
+    for (int delay = 4; delay <= 64 && lag < 0; delay += 4) begin
+      int records = partner.expected_records.size();
+      partner.arm_dup = 1;
+      while (partner.expected_records.size() == records) begin
+        @(posedge clk_link);
+      end
+      wait_link(delay);
+      monitor.expect_running = 0;
+      monitor.exempt = 1;
+      partner.exempt = 1;
+      link_clock_on = 0;
+      wait_pclk(8);
+      rd(A_IRQ_STATUS, value);
+      if (value[I_ERROR]) begin
+        lag = delay;
+      end else begin
+        link_clock_on = 1;
+        wait_pclk(8);
+        wr(A_IRQ_STATUS, 32'hF);
+        monitor.exempt = 0;
+        partner.exempt = 0;
+        monitor.expect_running = 1;
+      end
+    end
+    if (lag < 0) begin
+      note_problem(problems, "not placed: no error event reached pclk with clk_link stopped");
+    end
+    wr(A_IRQ_STATUS, 32'h1);
+    rd(A_IRQ_STATUS, value);
+    if (value[I_ERROR]) begin
+      note_problem(problems, "IRQ_STATUS.error not cleared before presetn");
+    end
+    presetn_pulse(r);
+    rd_settled(A_STATUS, value);
+    read_train(A_IRQ_STATUS, r, 1, 30);
+    foreach (train_value[i]) begin
+      set_reads += train_value[i][I_ERROR];
+    end
+    if (set_reads > 0) begin
+      note_problem(problems, $sformatf("IRQ_STATUS.error read 1 in %0d reads after the release", set_reads));
+    end
+    case_verdict("IRQ_STATUS.error after presetn with an error event taken before it and clk_link stopped", problems,
+                 $sformatf("clk_link stopped %0d cycles after the duplicate completion, IRQ_STATUS.error 0 to R+30", lag));
+    wr(A_IRQ_STATUS, 32'hF);
+    link_clock_on = 1;
+    apb.abort_on_reset = 0;
+    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after the error case");
+    monitor.exempt = 0;
+    partner.exempt = 0;
+  endtask
+
+  // All cases of presetn during the power handshake
+  task automatic test_presetn_handshake();
+    int fails_before = cut_failures;
+    int cases_before = cut_passes + cut_failures;
+    int drain_length;
+    note(ME, "presetn during the power handshake: P is the pclk edge after which iso_req or pwr_good changes");
+    if (read_lag < 0) begin
+      case_verdict("presetn during the power handshake", "not run, since the edges of reads are not known", "");
+      return;
+    end
+    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up before the handshake cases");
+
+    // Mid-traffic: the iso_req power-down, the drain, the loss of pwr_good
+    cut_traffic_setup("handshake run");
+    drain_length = RUNNING_DOMAIN_OFF_LAST;
+    for (int k = 0; k <= drain_length; k++) begin
+      drain_running(k);
+    end
+    foreach (DRAIN_STOPPED[i]) begin
+      drain_stopped(DRAIN_STOPPED[i]);
+    end
+    for (int k = -4; k <= 3; k++) begin
+      loss_cut(0, k);
+    end
+    foreach (LOSS_STOPPED[i]) begin
+      loss_cut(1, LOSS_STOPPED[i]);
+    end
+    stop_run("end of the handshake run");
+    apb.abort_on_reset = 0;
+
+    // The settle count and the power-up, then iso_req in a power-up
+    measure_power_up();
+    for (int k = 0; k <= ack_fall + 1; k++) begin
+      power_up_cut(k);
+    end
+    for (int k = 14; k <= 22; k++) begin
+      power_up_iso_req(k);
+    end
+    set_iso_req(1'b0);
+    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after the iso_req cases");
+    stopped_power_up_cut(-1, 2);
+    stopped_power_up_cut(-1, 10);
+    stopped_power_up_cut(190, 0);
+    stopped_power_up_cut(205, 0);
+    stopped_power_up_cut(218, 0);
+    set_iso_req(1'b0);
+    wait_status(S_DOMAIN_ON, 1, 3000.0 + cycles_ns(200), "power-up after the stopped power-up cases");
+
+    // Errata of releases 1.0 and 1.1
+    forced_off_stopped();
+    link_clock_after_release();
+    done_across_presetn();
+    error_across_presetn();
+    note(ME, $sformatf("presetn during the power handshake: %0d cases, %0d failed", cut_passes + cut_failures - cases_before,
+                       cut_failures - fails_before));
+  endtask
+
   // Main sequence
 
   task automatic finish_bench();
@@ -5814,7 +6677,7 @@ module lex_tb;
       "resets": watchdog_ns = 400000.0;
       "power": watchdog_ns = 450000.0;
       "reset_edges": watchdog_ns = 400000.0;
-      "clocks": watchdog_ns = 200000.0;
+      "clocks": watchdog_ns = 700000.0;
       default: watchdog_ns = 120000.0;
     endcase
     if (link_period > 1.0) begin
@@ -5842,6 +6705,8 @@ module lex_tb;
         test_clocks();
         test_snapshot_stopped();
         test_presetn_power_down(0);
+        test_presetn_power_down(1);
+        test_presetn_handshake();
       end
       "presetn_power": test_presetn_power();
       "resets": begin
