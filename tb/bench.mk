# Testbench build and runs, included by the project Makefile

BENCH_DIR ?= build/bench
BENCH_5LANE_DIR ?= build/5lane/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 7.1428
ifndef BENCH_RTL
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
BENCH_TB = tb/grundy_xpic_tb.sv
BENCH_PLUSARGS ?=

# SRAM and clock-gate models are read in place from the PDK
BENCH_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS = \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_CELL_MODELS)/sg13g2_udp.v \
	$(BENCH_CELL_MODELS)/sg13g2_stdcell.v

BENCH_VERILATOR_FLAGS = --binary --timing --assert -j $(BENCH_THREADS) --threads 1 \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--timescale 1ns/1ps -DFUNCTIONAL --top-module grundy_xpic_tb -Itb

# Sign-off runs, at most twelve
BENCH_RUNS = workload decorrelation decorrelation-backpressure config config-backpressure \
	backpressure core-reset core-reset-backpressure tx-reset restore restore-backpressure clipped

bench_args_workload = +test=workload
bench_args_decorrelation = +test=decorrelation +case=decorrelation+same_stream+floor_same_stream +seed=11
bench_args_decorrelation-backpressure = +test=decorrelation +case=floor_same_stream+same_stream+decorrelation +seed=12 +ready=random
bench_args_config = +test=config +case=config+correlation_writes+floor_timing+floor_edges+floor_hold+restart_floor+correlation_window+correlation_edge +seed=21
bench_args_config-backpressure = +test=config +case=restart_floor+restart_snapshot+config+correlation_writes+floor_hold+floor_edges+floor_timing+correlation_window+correlation_edge +seed=22 +ready=random
bench_args_backpressure = +test=backpressure +case=workload+workload_floor +seed=31
bench_args_core-reset = +test=core_reset +seed=41
bench_args_core-reset-backpressure = +test=core_reset +case=reset_floor_a+reset_floor_b +seed=42 +ready=random
bench_args_tx-reset = +test=tx_reset +case=tx_reset_floor+workload +seed=51
bench_args_restore = +test=restore +case=restore+floor_traffic+command_floor +seed=61
bench_args_restore-backpressure = +test=restore +case=command_floor+floor_traffic+restore +seed=62 +ready=random
bench_args_clipped = +test=clipped +seed=71
# The five-lane runs keep release 4.1's case lists: its core reset run starts
# from the reset centre taps of both resets, and its restore runs restore the
# centre taps; the other lists are the four-lane runs'
$(foreach run,$(BENCH_RUNS),$(eval bench5_args_$(run) = $$(bench_args_$(run))))
bench5_args_core-reset = +test=core_reset +case=reset_centre_a+reset_centre_b +seed=41
bench5_args_restore = +test=restore +case=restore+floor_traffic+command_floor+centre_taps +seed=61
bench5_args_restore-backpressure = +test=restore +case=centre_taps+command_floor+floor_traffic+restore +seed=62 +ready=random
bench_args_lanes3 = +test=lanes +case=lanes3 +seed=83
bench_args_lanes5 = +test=lanes +case=lanes5 +seed=85

.PHONY: bench bench-build bench-lanes3 bench-lanes5 $(addprefix bench-,$(BENCH_RUNS)) \
	bench-5lane bench-5lane-build $(addprefix bench5-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_DIR)/default/Vgrundy_xpic_tb

# The five-lane derivative: the same runs on the cases in tests/cases/five_lane
bench-5lane: $(addprefix bench5-,$(BENCH_RUNS))

bench-5lane-build: $(BENCH_5LANE_DIR)/default/Vgrundy_xpic_tb

$(BENCH_DIR)/default/Vgrundy_xpic_tb: $(BENCH_RTL) $(BENCH_TB) tb/bench.mk design.json
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) -Mdir $(@D) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

$(BENCH_DIR)/lanes3/Vgrundy_xpic_tb $(BENCH_DIR)/lanes5/Vgrundy_xpic_tb: $(BENCH_DIR)/lanes%/Vgrundy_xpic_tb: \
		$(BENCH_RTL) $(BENCH_TB) tb/bench.mk design.json
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) -DGRUNDY_XPIC_LANES=$* -Mdir $(@D) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

$(BENCH_5LANE_DIR)/default/Vgrundy_xpic_tb: $(BENCH_RTL) $(BENCH_TB) tb/bench.mk design.json
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) -DGRUNDY_XPIC_LANES=5 -Mdir $(@D) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

# A run passes when it exits 0, no line says BENCH FAIL and its last line
# before the simulator's closing report (lines that start with a dash) is
# BENCH PASS.
# $(call bench_run,BINARY,RUN,LOG_DIR[,ARGUMENT_PREFIX])
define bench_run
	@mkdir -p $(3)
	@echo "bench $(2): $($(or $(4),bench_args_)$(2))"
	@start=$$(date +%s%N); status=0; \
	$(1) $($(or $(4),bench_args_)$(2)) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(3)/$(2).log 2>&1 || status=$$?; \
	end=$$(date +%s%N); \
	grep -E '^(FIGURE|BENCH|MISMATCH|bench:)' $(3)/$(2).log | tail -n 12 || true; \
	echo "bench $(2): $$(( (end - start) / 1000000 )) ms, exit $$status"; \
	test $$status -eq 0 && \
	grep -v '^- ' $(3)/$(2).log | tail -n 1 | grep -qx 'BENCH PASS' && \
	! grep -q 'BENCH FAIL' $(3)/$(2).log
endef

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/default/Vgrundy_xpic_tb
	$(call bench_run,$<,$*,$(BENCH_DIR)/logs)

bench-lanes3 bench-lanes5: bench-%: $(BENCH_DIR)/%/Vgrundy_xpic_tb
	$(call bench_run,$<,$*,$(BENCH_DIR)/logs)

$(addprefix bench5-,$(BENCH_RUNS)): bench5-%: $(BENCH_5LANE_DIR)/default/Vgrundy_xpic_tb
	$(call bench_run,$<,$*,$(BENCH_5LANE_DIR)/logs,bench5_args_)
