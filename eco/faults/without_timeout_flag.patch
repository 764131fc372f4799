deliberate test bug: revision 1 without the time-out flag part of the RTL patch, so the
testbench's revision 1 cases must fail

--- a/eco/series
+++ b/eco/series
@@ -1,4 +1,3 @@
-rtl-timeout-flag.patch
 rtl-revision.patch
 model-timeout-flag.patch
 bench-timeout-flag.patch
