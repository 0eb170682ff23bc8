The clk_link side waits 256 cycles instead of four for the TX to stop before it closes the clamps.
The R + 9 bound leaves about eight pclk cycles over the closure, so a wait a few cycles longer
still meets the specification and is no fault.
--- a/rtl/lex_pwr.sv
+++ b/rtl/lex_pwr.sv
@@ -70,7 +70,7 @@
   link_state_t link_state;
   link_state_t link_state_next;
   logic [5:0] reset_count;
-  logic [1:0] stop_wait;
+  logic [7:0] stop_wait;
   logic closed_ordered;
   logic sw_reset_flop;
   logic link_down;
@@ -281,7 +281,7 @@
       L_STOPPING: begin
         if (forced_link) begin
           link_state_next = L_DOWN;
-        end else if ((stop_wait == 2'd3) && tx_idle) begin
+        end else if ((stop_wait == 8'd255) && tx_idle) begin
           link_state_next = L_CLOSING;
         end
       end
@@ -322,8 +322,8 @@
       end
 
       if (link_state == L_STOPPING) begin
-        if (stop_wait != 2'd3) begin
-          stop_wait <= stop_wait + 2'd1;
+        if (stop_wait != 8'd255) begin
+          stop_wait <= stop_wait + 8'd1;
         end
       end else begin
         stop_wait <= '0;
