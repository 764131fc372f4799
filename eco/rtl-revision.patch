--- a/rtl/evb_pkg.sv
+++ b/rtl/evb_pkg.sv
@@ -30,5 +30,6 @@
 
   // Status words
   localparam int STATUS_WORDS = 40;
+  localparam logic [5:0] DESIGN_REVISION = 6'd1;
 
 endpackage
--- a/rtl/evb_status.sv
+++ b/rtl/evb_status.sv
@@ -89,7 +89,7 @@
   // Counters
   for (genvar index = 0; index < STATUS_WORDS; index++) begin : g_word
     if (index == 0) begin : g_summary
-      assign word[index] = {6'd0, sweep_done, ref_valid, port_enable, stat_link};
+      assign word[index] = {DESIGN_REVISION, sweep_done, ref_valid, port_enable, stat_link};
     end else if (index == 7) begin : g_window_time
       assign word[index] = {8'd0, window_time};
     end else begin : g_counter
