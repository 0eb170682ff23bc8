The sequencer's reset keeps iso_ack high even once the clamps are seen open
--- a/rtl/lex_pwr.sv
+++ b/rtl/lex_pwr.sv
@@ -167,8 +167,7 @@
       // A domain that is down or forced off stays acknowledged through presetn, and so does
       // a power-up that presetn cuts before the clamps open. The forced copy lags a drain
       // timeout by two edges, which timeout_recent covers.
-      iso_ack <= link_down_sync || forced_sync
-                 || (iso_ack && (closed_ordered_sync || (timeout_recent != 2'd0)));
+      iso_ack <= link_down_sync || forced_sync || iso_ack;
     end else begin
       power_state <= power_state_next;
 
