The copy check of a snapshot keeps its count through presetn
--- a/rtl/lex_csr.sv
+++ b/rtl/lex_csr.sv
@@ -584,7 +584,6 @@
   // request to three edges after the copy, and any closure fails the snapshot.
   always_ff @(posedge pclk) begin
     if (apb_srst) begin
-      snap_check <= '0;
       snap_cut <= 1'b0;
     end else begin
       if (snap_copy) begin
