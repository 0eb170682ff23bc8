presetn keeps the sequencer's state and domain request, so it no longer powers the engine down
--- a/rtl/lex_pwr.sv
+++ b/rtl/lex_pwr.sv
@@ -159,10 +159,8 @@
 
   always_ff @(posedge pclk) begin
     if (apb_srst) begin
-      power_state <= P_DRAIN;
       settle_count <= '0;
       drain_count <= '0;
-      want_on <= 1'b0;
 
       // A domain that is down or forced off stays acknowledged through presetn, and so does
       // a power-up that presetn cuts before the clamps open. The forced copy lags a drain
