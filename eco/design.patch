--- a/design_5lane.json
+++ b/design_5lane.json
@@ -1,25 +1,25 @@
 {
   "top": "grundy_xpic",
   "files": [
-    "rtl/grundy_xpic_pkg.sv",
-    "rtl/reset_sync.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sram_64x64.sv",
-    "rtl/sram_256x32.sv",
-    "rtl/stream_in.sv",
-    "rtl/slot_control.sv",
-    "rtl/config_regs.sv",
-    "rtl/delay_line.sv",
-    "rtl/mac_lane.sv",
-    "rtl/update_product.sv",
-    "rtl/combiner.sv",
-    "rtl/tap_update.sv",
-    "rtl/error_unit.sv",
-    "rtl/complex_multiplier.sv",
-    "rtl/decorrelator.sv",
-    "rtl/stream_out.sv",
-    "rtl/tx_bus_pipe.sv",
-    "rtl/grundy_xpic.sv"
+    "build/eco1/src/rtl/grundy_xpic_pkg.sv",
+    "build/eco1/src/rtl/reset_sync.sv",
+    "build/eco1/src/rtl/clock_gate.sv",
+    "build/eco1/src/rtl/sram_64x64.sv",
+    "build/eco1/src/rtl/sram_256x32.sv",
+    "build/eco1/src/rtl/stream_in.sv",
+    "build/eco1/src/rtl/slot_control.sv",
+    "build/eco1/src/rtl/config_regs.sv",
+    "build/eco1/src/rtl/delay_line.sv",
+    "build/eco1/src/rtl/mac_lane.sv",
+    "build/eco1/src/rtl/update_product.sv",
+    "build/eco1/src/rtl/combiner.sv",
+    "build/eco1/src/rtl/tap_update.sv",
+    "build/eco1/src/rtl/error_unit.sv",
+    "build/eco1/src/rtl/complex_multiplier.sv",
+    "build/eco1/src/rtl/decorrelator.sv",
+    "build/eco1/src/rtl/stream_out.sv",
+    "build/eco1/src/rtl/tx_bus_pipe.sv",
+    "build/eco1/src/rtl/grundy_xpic.sv"
   ],
   "inc": [],
   "defines": [
@@ -52,36 +52,36 @@
   "bench": {
     "top": "grundy_xpic_tb",
     "files": [
-      "tb/grundy_xpic_tb.sv"
+      "build/eco1/src/tb/grundy_xpic_tb.sv"
     ],
     "inc": [
-      "tb"
+      "build/eco1/src/tb"
     ],
     "data": [
-      "tests/cases/five_lane"
+      "build/eco1/src/tests/cases/five_lane"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=decorrelation +case=decorrelation+same_stream+floor_same_stream +seed=11",
-      "+test=decorrelation +case=floor_same_stream+same_stream+decorrelation +seed=12 +ready=random",
-      "+test=config +case=config+correlation_writes+floor_timing+floor_edges+floor_hold+restart_floor +seed=21",
-      "+test=config +case=restart_floor+restart_snapshot+config+correlation_writes+floor_hold+floor_edges+floor_timing +seed=22 +ready=random",
-      "+test=backpressure +case=workload+workload_floor +seed=31",
-      "+test=core_reset +seed=41",
-      "+test=core_reset +case=reset_floor_a+reset_floor_b +seed=42 +ready=random",
-      "+test=tx_reset +case=tx_reset_floor+workload +seed=51",
-      "+test=restore +case=restore+floor_traffic+command_floor +seed=61",
-      "+test=restore +case=command_floor+floor_traffic+restore +seed=62 +ready=random",
-      "+test=clipped +seed=71"
+      "+test=workload +cases=build/eco1/src/tests/cases",
+      "+test=decorrelation +case=decorrelation+same_stream+floor_same_stream +seed=11 +cases=build/eco1/src/tests/cases",
+      "+test=decorrelation +case=floor_same_stream+same_stream+decorrelation +seed=12 +ready=random +cases=build/eco1/src/tests/cases",
+      "+test=config +case=config+correlation_writes+floor_timing+floor_edges+floor_hold+restart_floor +seed=21 +cases=build/eco1/src/tests/cases",
+      "+test=config +case=restart_floor+restart_snapshot+config+correlation_writes+floor_hold+floor_edges+floor_timing +seed=22 +ready=random +cases=build/eco1/src/tests/cases",
+      "+test=backpressure +case=workload+workload_floor +seed=31 +cases=build/eco1/src/tests/cases",
+      "+test=core_reset +case=reset_centre_a+reset_centre_b +seed=41 +cases=build/eco1/src/tests/cases",
+      "+test=core_reset +case=reset_floor_a+reset_floor_b +seed=42 +ready=random +cases=build/eco1/src/tests/cases",
+      "+test=tx_reset +case=tx_reset_floor+workload +seed=51 +cases=build/eco1/src/tests/cases",
+      "+test=restore +case=restore+floor_traffic+command_floor+centre_taps +seed=61 +cases=build/eco1/src/tests/cases",
+      "+test=restore +case=centre_taps+command_floor+floor_traffic+restore +seed=62 +ready=random +cases=build/eco1/src/tests/cases",
+      "+test=clipped +seed=71 +cases=build/eco1/src/tests/cases"
     ],
     "defines": [
       "GRUNDY_XPIC_LANES=5"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/grundy_xpic_model.py",
+  "model": "build/eco1/src/model/grundy_xpic_model.py",
   "macros": [
     "RM_IHPSG13_1P_64x64_c2_bm_bist",
     "RM_IHPSG13_1P_256x32_c2_bm_bist"
