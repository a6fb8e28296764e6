--- a/rtl/tme_slice_pkg.sv
+++ b/rtl/tme_slice_pkg.sv
@@ -43,7 +43,7 @@
   parameter int RANK_WIDTH     = 2;
 
   // a hit at this count leaves the way unchanged
-  parameter int MAX_COUNT      = 65535;
+  parameter int MAX_COUNT      = 4095;
 
   // ==========================================================================
   // Store kinds
