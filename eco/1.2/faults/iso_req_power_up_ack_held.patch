An iso_req seen in a power-up with the clamps still closed leaves iso_ack high instead of lowering it
--- a/rtl/lex_pwr.sv
+++ b/rtl/lex_pwr.sv
@@ -192,7 +192,7 @@
       // the board always sees a new rise.
       iso_ack <= (power_state_next == P_OFF) || (power_state_next == P_SETTLE)
                  || (power_state_next == P_POWER_UP)
-                 || (iso_ack && closed_ordered_sync && !iso_req_sync);
+                 || (iso_ack && closed_ordered_sync);
     end
   end
 
