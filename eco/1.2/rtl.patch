diff --git a/rtl/lex_csr.sv b/rtl/lex_csr.sv
index 8892cde..9279bd3 100644
--- a/rtl/lex_csr.sv
+++ b/rtl/lex_csr.sv
@@ -166,59 +166,61 @@ module lex_csr
   logic clear_idle;
   logic clear_pending;
 
-  // Synchronizers
+  // Synchronizers. None has a reset: they keep following the clk_link side through
+  // presetn, so the logic behind them sees true levels up to the edge that apb_srst reaches
+  // it and again from the edge it falls.
   lex_sync u_link_up_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(link_up),
     .q(link_up_sync)
   );
 
   lex_sync u_done_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(done),
     .q(done_sync)
   );
 
   lex_sync u_link_reset_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(link_reset),
     .q(link_reset_sync)
   );
 
   lex_sync u_activity_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(link_activity),
     .q(activity_sync)
   );
 
   lex_sync u_snap_ack_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(snap_ack),
     .q(snap_ack_sync)
   );
 
   lex_sync u_win_ack_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(win_ack),
     .q(win_ack_sync)
   );
 
   lex_sync u_clear_ack_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(log_clear_ack),
     .q(clear_ack_sync)
   );
 
   lex_sync u_log_event_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(log_event),
     .q(log_event_sync)
   );
@@ -602,10 +604,11 @@ module lex_csr
   // Status and interrupt
   always_ff @(posedge pclk) begin
     if (apb_srst) begin
-      done_previous <= 1'b0;
-      activity_previous <= 1'b0;
+      // Levels that were already high before the release are no new event
+      done_previous <= done_sync;
+      activity_previous <= activity_sync;
       activity_timer <= '0;
-      log_event_ack <= 1'b0;
+      log_event_ack <= log_event_sync;
       irq_status <= '0;
       irq <= 1'b0;
     end else begin
diff --git a/rtl/lex_engine.sv b/rtl/lex_engine.sv
index 0739368..f9cd369 100644
--- a/rtl/lex_engine.sv
+++ b/rtl/lex_engine.sv
@@ -175,7 +175,6 @@ module lex_engine
 
   lex_pwr u_pwr (
     .pclk(pclk),
-    .apb_arst_n(apb_arst_n),
     .apb_srst(apb_srst),
     .pwr_good(pwr_good),
     .iso_req(iso_req),
diff --git a/rtl/lex_pwr.sv b/rtl/lex_pwr.sv
index beea623..5d7a8c2 100644
--- a/rtl/lex_pwr.sv
+++ b/rtl/lex_pwr.sv
@@ -7,7 +7,6 @@
 // link_rst_n does the same for the ordered clamp.
 module lex_pwr (
   input  logic pclk,
-  input  logic apb_arst_n,
   input  logic apb_srst,
   input  logic pwr_good,
   input  logic iso_req,
@@ -62,6 +61,7 @@ module lex_pwr (
   logic [3:0] settle_count;
   logic [7:0] drain_count;
   logic drain_timeout;
+  logic [1:0] timeout_recent;
   logic want_on;
   logic exposed;
   logic clamp_forced;
@@ -76,24 +76,25 @@ module lex_pwr (
   logic link_down;
   logic [3:0] activity_count;
 
-  // pclk synchronizers
+  // pclk synchronizers. They have no reset, so the sequencer sees the true inputs in the
+  // two edges between presetn and apb_srst; a reset to 0 there read as a supply loss.
   lex_sync u_pwr_good_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(pwr_good),
     .q(pwr_good_sync)
   );
 
   lex_sync u_iso_req_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(iso_req),
     .q(iso_req_sync)
   );
 
   lex_sync u_forced_sync (
     .clk(pclk),
-    .rst_n(apb_arst_n),
+    .rst_n(1'b1),
     .d(clamp_forced),
     .q(forced_sync)
   );
@@ -132,8 +133,10 @@ module lex_pwr (
           power_state_next = P_POWER_UP;
         end
       end
+      // A pwr_good pulse too short for the synchronizer still sets the forced flop, so its
+      // synchronized copy ends the power-up or the run as well
       P_POWER_UP: begin
-        if (!pwr_good_sync) begin
+        if (!pwr_good_sync || forced_sync) begin
           power_state_next = P_OFF;
         end else if (iso_req_sync) begin
           power_state_next = P_DRAIN;
@@ -142,7 +145,7 @@ module lex_pwr (
         end
       end
       P_ON: begin
-        if (!pwr_good_sync) begin
+        if (!pwr_good_sync || forced_sync) begin
           power_state_next = P_OFF;
         end else if (iso_req_sync) begin
           power_state_next = P_DRAIN;
@@ -161,8 +164,11 @@ module lex_pwr (
       drain_count <= '0;
       want_on <= 1'b0;
 
-      // A domain that is already down stays acknowledged through presetn
-      iso_ack <= link_down_sync;
+      // A domain that is down or forced off stays acknowledged through presetn, and so does
+      // a power-up that presetn cuts before the clamps open. The forced copy lags a drain
+      // timeout by two edges, which timeout_recent covers.
+      iso_ack <= link_down_sync || forced_sync
+                 || (iso_ack && (closed_ordered_sync || (timeout_recent != 2'd0)));
     end else begin
       power_state <= power_state_next;
 
@@ -181,12 +187,20 @@ module lex_pwr (
       want_on <= (power_state_next == P_POWER_UP) || (power_state_next == P_ON);
 
       // The power-up leaves P_POWER_UP only once the clamps are seen open, so iso_ack
-      // stays high for as long as clk_link has not opened them
+      // stays high for as long as clk_link has not opened them. The drain that presetn
+      // starts keeps it high while they stay closed; one that iso_req starts lowers it, so
+      // the board always sees a new rise.
       iso_ack <= (power_state_next == P_OFF) || (power_state_next == P_SETTLE)
-                 || (power_state_next == P_POWER_UP);
+                 || (power_state_next == P_POWER_UP)
+                 || (iso_ack && closed_ordered_sync && !iso_req_sync);
     end
   end
 
+  // Drain timeouts of the last two edges, kept through presetn
+  always_ff @(posedge pclk) begin
+    timeout_recent <= {timeout_recent[0], drain_timeout};
+  end
+
   // Forced clamp flop. The asynchronous set needs no clock, so a supply loss isolates the
   // domain at once. When pwr_good rises again the flop holds 1, because its clear waits for
   // the synchronized pwr_good, so the release of the set never meets a changing input.
@@ -209,7 +223,7 @@ module lex_pwr (
   // shows it. A supply loss after an ordered power-down is the normal end and no event.
   always_ff @(posedge pclk) begin
     if (apb_srst) begin
-      exposed <= !closed_ordered_sync;
+      exposed <= !closed_ordered_sync && !forced_sync;
       forced_event <= 1'b0;
     end else begin
       if (power_state_next == P_POWER_UP) begin
