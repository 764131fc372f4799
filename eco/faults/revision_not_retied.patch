deliberate test bug: the revision ignores the metal-only revision's define and still reads 2,
as a layout whose ties were not changed would, so the testbench at revision 3 must fail

--- a/rtl/evb_pkg.sv
+++ b/rtl/evb_pkg.sv
@@ -34,7 +34,7 @@
   // Design revision, read in status word 0. A metal change can re-tie its
   // bits (evb_revision), and the RTL of such a change sets EVB_DESIGN_REVISION.
 `ifdef EVB_DESIGN_REVISION
-  localparam logic [5:0] DESIGN_REVISION = 6'(`EVB_DESIGN_REVISION);
+  localparam logic [5:0] DESIGN_REVISION = 6'd2;
 `else
   localparam logic [5:0] DESIGN_REVISION = 6'd2;
 `endif
