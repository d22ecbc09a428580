diff -ruN a/rtl/ats_pkg.sv b/rtl/ats_pkg.sv
--- a/rtl/ats_pkg.sv
+++ b/rtl/ats_pkg.sv
@@ -21,7 +21,7 @@
   localparam int ARRIVAL_CREDITS = ARRIVAL_FIFO_DEPTH;
   localparam int RELEASE_CREDITS = 8;
   localparam int CREDIT_BITS = 4;
-  localparam int RELEASE_THRESHOLD = 1;
+  localparam int RELEASE_THRESHOLD = 3;
 
   // time of day, in units of 1/16 ns
   localparam int TIME_BITS = 48;
