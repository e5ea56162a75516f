diff -ruN a/rtl/tap_update.sv b/rtl/tap_update.sv
--- a/rtl/tap_update.sv
+++ b/rtl/tap_update.sv
@@ -69,7 +69,9 @@
 );
 
   localparam int TAPS = taps_for(LANES);
-  localparam int CENTRE_TAP = taps_for(LANES) / 2;
+  // The centre tap must be odd, since an odd tap reads the sample on the
+  // symbol time: 3, 5 and 5 at three, four and five lanes
+  localparam int CENTRE_TAP = (taps_for(LANES) / 2 - 1) | 1;
   localparam int MAC_CYCLES = mac_cycles_for(LANES);
   localparam int TAP_WORDS = tap_words_for(LANES);
 
