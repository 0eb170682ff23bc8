diff --git a/rtl/lex_csr.sv b/rtl/lex_csr.sv
index 4200aa2..8892cde 100644
--- a/rtl/lex_csr.sv
+++ b/rtl/lex_csr.sv
@@ -158,6 +158,9 @@ module lex_csr
   logic snap_write;
   logic snap_copy;
   logic snap_timeout;
+  logic [1:0] snap_check;
+  logic snap_cut;
+  logic snap_checking;
 
   logic clear_write;
   logic clear_idle;
@@ -500,7 +503,8 @@ module lex_csr
   // Counter snapshot
   assign snap_timeout = (snap_timer == 6'd63);
   assign snap_copy = (snap_state == S_WAIT) && snap_ack_sync;
-  assign snap_busy = (snap_state == S_WAIT) || snap_pending;
+  assign snap_checking = (snap_check != 2'd0);
+  assign snap_busy = (snap_state == S_WAIT) || snap_pending || snap_checking;
 
   always_ff @(posedge pclk) begin
     if (apb_srst) begin
@@ -517,7 +521,14 @@ module lex_csr
 
       case (snap_state)
         S_IDLE: begin
-          if (snap_write || (snap_pending && apb_arst_n)) begin
+          // An acknowledge that is still high here was left by a handshake that presetn cut
+          // while clk_link was stopped, so a new request waits for it to fall
+          if (snap_ack_sync) begin
+            snap_state <= S_RETURN;
+            if (snap_write && !snap_busy) begin
+              snap_pending <= 1'b1;
+            end
+          end else if ((snap_write && !snap_checking) || (snap_pending && apb_arst_n)) begin
             snap_req <= 1'b1;
             snap_pending <= 1'b0;
             snap_state <= S_WAIT;
@@ -564,6 +575,30 @@ module lex_csr
     end
   end
 
+  // Copy check. The clamps zero the counters and the acknowledge at once, but the
+  // synchronized acknowledge still shows for two more edges, so a closure just before the
+  // copy leaves zeros in COUNT, and one before the acknowledge lets the engine answer from
+  // its reset. domain_on shows a closure within three edges, so it is watched from the
+  // request to three edges after the copy, and any closure fails the snapshot.
+  always_ff @(posedge pclk) begin
+    if (apb_srst) begin
+      snap_check <= '0;
+      snap_cut <= 1'b0;
+    end else begin
+      if (snap_copy) begin
+        snap_check <= 2'd3;
+      end else if (snap_checking) begin
+        snap_check <= snap_check - 2'd1;
+      end
+
+      if ((snap_state == S_WAIT) || snap_checking) begin
+        snap_cut <= snap_cut || !domain_on;
+      end else begin
+        snap_cut <= 1'b0;
+      end
+    end
+  end
+
   // Status and interrupt
   always_ff @(posedge pclk) begin
     if (apb_srst) begin
@@ -590,8 +625,9 @@ module lex_csr
   assign irq_set[IRQ_ERROR] = log_event_sync && !log_event_ack;
   assign irq_set[IRQ_DONE] = done_sync && !done_previous;
   assign irq_set[IRQ_FORCED] = forced_event;
-  assign irq_set[IRQ_SNAP_ERROR] = snap_timeout && (((snap_state == S_WAIT) && !snap_ack_sync)
-                                   || ((snap_state == S_RETURN) && snap_pending));
+  assign irq_set[IRQ_SNAP_ERROR] = (snap_timeout && (((snap_state == S_WAIT) && !snap_ack_sync)
+                                    || ((snap_state == S_RETURN) && snap_pending)))
+                                   || ((snap_check == 2'd1) && (snap_cut || !domain_on));
   assign irq_clear = (register_write && (word == WORD_IRQ_STATUS)) ? pwdata[3:0] : 4'd0;
 
 endmodule
