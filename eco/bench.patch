diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -28,20 +28,20 @@
 BENCH_RUNS = workload decorrelation decorrelation-backpressure config config-backpressure \
 	backpressure core-reset core-reset-backpressure tx-reset restore restore-backpressure clipped
 
-bench_args_workload = +test=workload
-bench_args_decorrelation = +test=decorrelation +case=decorrelation+same_stream+floor_same_stream +seed=11
-bench_args_decorrelation-backpressure = +test=decorrelation +case=floor_same_stream+same_stream+decorrelation +seed=12 +ready=random
-bench_args_config = +test=config +case=config+correlation_writes+floor_timing+floor_edges+floor_hold+restart_floor +seed=21
-bench_args_config-backpressure = +test=config +case=restart_floor+restart_snapshot+config+correlation_writes+floor_hold+floor_edges+floor_timing +seed=22 +ready=random
-bench_args_backpressure = +test=backpressure +case=workload+workload_floor +seed=31
-bench_args_core-reset = +test=core_reset +seed=41
-bench_args_core-reset-backpressure = +test=core_reset +case=reset_floor_a+reset_floor_b +seed=42 +ready=random
-bench_args_tx-reset = +test=tx_reset +case=tx_reset_floor+workload +seed=51
-bench_args_restore = +test=restore +case=restore+floor_traffic+command_floor +seed=61
-bench_args_restore-backpressure = +test=restore +case=command_floor+floor_traffic+restore +seed=62 +ready=random
-bench_args_clipped = +test=clipped +seed=71
-bench_args_lanes3 = +test=lanes +case=lanes3 +seed=83
-bench_args_lanes5 = +test=lanes +case=lanes5 +seed=85
+bench_args_workload = +test=workload +cases=build/eco1/src/tests/cases
+bench_args_decorrelation = +test=decorrelation +case=decorrelation+same_stream+floor_same_stream +seed=11 +cases=build/eco1/src/tests/cases
+bench_args_decorrelation-backpressure = +test=decorrelation +case=floor_same_stream+same_stream+decorrelation +seed=12 +ready=random +cases=build/eco1/src/tests/cases
+bench_args_config = +test=config +case=config+correlation_writes+floor_timing+floor_edges+floor_hold+restart_floor +seed=21 +cases=build/eco1/src/tests/cases
+bench_args_config-backpressure = +test=config +case=restart_floor+restart_snapshot+config+correlation_writes+floor_hold+floor_edges+floor_timing +seed=22 +ready=random +cases=build/eco1/src/tests/cases
+bench_args_backpressure = +test=backpressure +case=workload+workload_floor +seed=31 +cases=build/eco1/src/tests/cases
+bench_args_core-reset = +test=core_reset +case=reset_centre_a+reset_centre_b +seed=41 +cases=build/eco1/src/tests/cases
+bench_args_core-reset-backpressure = +test=core_reset +case=reset_floor_a+reset_floor_b +seed=42 +ready=random +cases=build/eco1/src/tests/cases
+bench_args_tx-reset = +test=tx_reset +case=tx_reset_floor+workload +seed=51 +cases=build/eco1/src/tests/cases
+bench_args_restore = +test=restore +case=restore+floor_traffic+command_floor+centre_taps +seed=61 +cases=build/eco1/src/tests/cases
+bench_args_restore-backpressure = +test=restore +case=centre_taps+command_floor+floor_traffic+restore +seed=62 +ready=random +cases=build/eco1/src/tests/cases
+bench_args_clipped = +test=clipped +seed=71 +cases=build/eco1/src/tests/cases
+bench_args_lanes3 = +test=lanes +case=lanes3 +seed=83 +cases=build/eco1/src/tests/cases
+bench_args_lanes5 = +test=lanes +case=lanes5 +seed=85 +cases=build/eco1/src/tests/cases
 
 .PHONY: bench bench-build bench-lanes3 bench-lanes5 $(addprefix bench-,$(BENCH_RUNS)) \
 	bench-5lane bench-5lane-build $(addprefix bench5-,$(BENCH_RUNS))
diff -ruN a/tb/grundy_xpic_tb.sv b/tb/grundy_xpic_tb.sv
--- a/tb/grundy_xpic_tb.sv
+++ b/tb/grundy_xpic_tb.sv
@@ -14,6 +14,8 @@
   localparam int STEADY_SKIP = 16;
   localparam int STEADY_MIN_SYMBOLS = 64;
   localparam int WINDOW_CHECK_SYMBOLS = 271;
+  localparam int WINDOW_SYMBOLS = 256;
+  localparam logic [7:0] STATUS_ADDRESS = 8'h07;
   localparam logic [51:0] TERMINATOR = 52'h8000000000000;
   localparam real TX_PERIOD_NS = 8.0;
   localparam int TX_MARK_DRIVE_EDGE = 2;
@@ -444,6 +446,14 @@
   bit draining = 1'b0;
   int drain_left = 0;
 
+  // Modes of both outputs from the STATUS replies
+  int symbols_received = 0;
+  int status_replies = 0;
+  int last_status_symbol = 0;
+  bit status_gap = 1'b0;
+  bit both_dd = 1'b0;
+  int dd_entry_symbol = 0;
+
   // Transmit bus state
   logic [127:0] tx_sent[3] = '{default: '0};
   int tx_low_edges = 0;
@@ -477,6 +487,11 @@
     was_stalled = 1'b0;
     gap_left = 0;
     held_phase_seen = '{default: 1'b0};
+    symbols_received = 0;
+    status_replies = 0;
+    last_status_symbol = 0;
+    status_gap = 1'b0;
+    both_dd = 1'b0;
   endtask
 
   // Reset and start-up
@@ -560,6 +575,27 @@
     end
   endtask
 
+  // STATUS bits 1:0 are the modes of the two outputs, and an output enters DD
+  // only at a window end. With STATUS read at least once a window, the last
+  // run of replies with both bits set begins in the window whose first symbol
+  // is the first with both outputs in DD to the end of the run.
+  task automatic dd_step(input logic [49:0] beat);
+    if (beat[49:48] == 2'd0) begin
+      symbols_received++;
+      return;
+    end
+    if (beat[49:48] != 2'd2 || beat[47:40] != STATUS_ADDRESS) return;
+    status_replies++;
+    if (symbols_received - last_status_symbol > WINDOW_SYMBOLS) status_gap = 1'b1;
+    last_status_symbol = symbols_received;
+    if (beat[1:0] == 2'b11) begin
+      if (!both_dd) dd_entry_symbol = symbols_received / WINDOW_SYMBOLS * WINDOW_SYMBOLS;
+      both_dd = 1'b1;
+    end else begin
+      both_dd = 1'b0;
+    end
+  endtask
+
   task automatic sink_step();
     logic [49:0] beat;
     beat = {m_axis_tuser, m_axis_tdata};
@@ -592,6 +628,7 @@
                    describe(expect_beats[expect_index][49:0]), describe(beat)));
           if (mismatches >= mismatch_reports) fail($sformatf("%0d mismatches, first: %s", mismatches, first_mismatch));
         end
+        dd_step(beat);
         expect_index++;
         head_seen = 1'b0;
         progress_cycle = cycle;
@@ -776,6 +813,14 @@
       average = real'(steady_cycles) / real'(steady);
       note($sformatf("FIGURE cycles_per_symbol %.2f", average));
       note($sformatf("FIGURE latency_cycles %0d", worst_latency));
+
+      // No figure unless both outputs are in DD at the end
+      if (status_replies == 0 || status_gap || symbols_received - last_status_symbol > WINDOW_SYMBOLS)
+        note($sformatf("bench: no DD figure, STATUS read %0d times and not after every window end", status_replies));
+      else if (!both_dd)
+        note("bench: no DD figure, the last STATUS read shows an output outside DD");
+      else
+        note($sformatf("FIGURE dd_entry_symbols %0d", dd_entry_symbol));
       if (average > CYCLES_PER_SYMBOL_LIMIT)
         fail($sformatf("%.2f cycles per symbol, more than %.1f", average, CYCLES_PER_SYMBOL_LIMIT));
     end
