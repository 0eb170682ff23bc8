The pclk copy of the clk_link side's down and closed status is reset by presetn, as release 1.1 reset the other synchronizers
--- a/rtl/lex_engine.sv
+++ b/rtl/lex_engine.sv
@@ -175,6 +175,7 @@
 
   lex_pwr u_pwr (
     .pclk(pclk),
+    .apb_arst_n(apb_arst_n),
     .apb_srst(apb_srst),
     .pwr_good(pwr_good),
     .iso_req(iso_req),
--- a/rtl/lex_pwr.sv
+++ b/rtl/lex_pwr.sv
@@ -7,6 +7,7 @@
 // link_rst_n does the same for the ordered clamp.
 module lex_pwr (
   input  logic pclk,
+  input  logic apb_arst_n,
   input  logic apb_srst,
   input  logic pwr_good,
   input  logic iso_req,
@@ -105,7 +106,7 @@
     .WIDTH(2)
   ) u_link_state_sync (
     .clk(pclk),
-    .rst_n(1'b1),
+    .rst_n(apb_arst_n),
     .d({link_down, closed_ordered}),
     .q({link_down_sync, closed_ordered_sync})
   );
