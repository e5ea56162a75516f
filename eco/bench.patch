diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -27,20 +27,20 @@
 BENCH_RUNS = workload decorrelation decorrelation-backpressure config config-backpressure \
 	backpressure core-reset core-reset-backpressure tx-reset restore restore-backpressure clipped
 
-bench_args_workload = +test=workload
-bench_args_decorrelation = +test=decorrelation +case=decorrelation+same_stream+floor_same_stream +seed=11
-bench_args_decorrelation-backpressure = +test=decorrelation +case=floor_same_stream+same_stream+decorrelation +seed=12 +ready=random
-bench_args_config = +test=config +case=config+correlation_writes+floor_timing+floor_edges+floor_hold +seed=21
-bench_args_config-backpressure = +test=config +case=restart_snapshot+config+correlation_writes+floor_hold+floor_edges+floor_timing +seed=22 +ready=random
-bench_args_backpressure = +test=backpressure +case=workload+workload_floor +seed=31
-bench_args_core-reset = +test=core_reset +seed=41
-bench_args_core-reset-backpressure = +test=core_reset +seed=42 +ready=random
-bench_args_tx-reset = +test=tx_reset +seed=51
-bench_args_restore = +test=restore +case=restore+floor_traffic +seed=61
-bench_args_restore-backpressure = +test=restore +case=floor_traffic+restore +seed=62 +ready=random
-bench_args_clipped = +test=clipped +seed=71
-bench_args_lanes3 = +test=lanes +case=lanes3 +seed=83
-bench_args_lanes5 = +test=lanes +case=lanes5 +seed=85
+bench_args_workload = +test=workload +cases=build/eco2/src/tests/cases
+bench_args_decorrelation = +test=decorrelation +case=decorrelation+same_stream+floor_same_stream +seed=11 +cases=build/eco2/src/tests/cases
+bench_args_decorrelation-backpressure = +test=decorrelation +case=floor_same_stream+same_stream+decorrelation +seed=12 +ready=random +cases=build/eco2/src/tests/cases
+bench_args_config = +test=config +case=config+correlation_writes+floor_timing+floor_edges+floor_hold+restart_floor +seed=21 +cases=build/eco2/src/tests/cases
+bench_args_config-backpressure = +test=config +case=restart_floor+restart_snapshot+config+correlation_writes+floor_hold+floor_edges+floor_timing +seed=22 +ready=random +cases=build/eco2/src/tests/cases
+bench_args_backpressure = +test=backpressure +case=workload+workload_floor +seed=31 +cases=build/eco2/src/tests/cases
+bench_args_core-reset = +test=core_reset +seed=41 +cases=build/eco2/src/tests/cases
+bench_args_core-reset-backpressure = +test=core_reset +case=reset_floor_a+reset_floor_b +seed=42 +ready=random +cases=build/eco2/src/tests/cases
+bench_args_tx-reset = +test=tx_reset +case=tx_reset_floor+workload +seed=51 +cases=build/eco2/src/tests/cases
+bench_args_restore = +test=restore +case=restore+floor_traffic+command_floor +seed=61 +cases=build/eco2/src/tests/cases
+bench_args_restore-backpressure = +test=restore +case=command_floor+floor_traffic+restore +seed=62 +ready=random +cases=build/eco2/src/tests/cases
+bench_args_clipped = +test=clipped +seed=71 +cases=build/eco2/src/tests/cases
+bench_args_lanes3 = +test=lanes +case=lanes3 +seed=83 +cases=build/eco2/src/tests/cases
+bench_args_lanes5 = +test=lanes +case=lanes5 +seed=85 +cases=build/eco2/src/tests/cases
 
 .PHONY: bench bench-build bench-lanes3 bench-lanes5 $(addprefix bench-,$(BENCH_RUNS))
 
