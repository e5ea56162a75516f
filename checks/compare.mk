# Side-by-side runs of two RTL versions, outside CI, such as
#   make compare OLD=325ce17 NEW=719eafb
#   make compare OLD=641e272 NEW=HEAD

include tools/compare.mk

# Versions and runs. A version is a commit or a folder with design.json and
# rtl/; a commit that carries ECO patches in eco/ (release 1.2 at 641e272)
# stands for its patched copy. The cases come from the newer one, where the
# older one has them too. COMPARE_FLOOR adds a run that writes the penalty
# floor. The five-lane derivative reads design_5lane.json and the cases in
# tests/cases/five_lane. Where the newer version rewrote a case for its new
# function, COMPARE_CASES_FROM=old runs the older one's. COMPARE_PLUSARGS goes
# to every run. Release 4.0 against release 4.1's patched copy:
#   make compare OLD=3535668 NEW=build/eco1/src COMPARE_DESIGN=design_5lane.json \
#     COMPARE_CASE_SET=five_lane COMPARE_CASES_FROM=old COMPARE_RESET_RUNS=0 \
#     COMPARE_RUNS='workload/* workload_floor/*' COMPARE_PLUSARGS=+sram_from=300
OLD ?=
NEW ?=
COMPARE_SIMULATOR ?= two-state
COMPARE_SEEDS ?= 3
COMPARE_RESET_RUNS ?= 2
COMPARE_RUNS ?=
COMPARE_FLOOR ?=
COMPARE_JOBS ?= 4
COMPARE_DESIGN ?= design.json
COMPARE_CASE_SET ?=
COMPARE_CASES_FROM ?= new
COMPARE_TESTBENCH ?= checks/side_by_side_tb.sv
COMPARE_PLUSARGS ?=

compare_name = $(subst /,_,$(notdir $(patsubst %/,%,$(1))))
COMPARE_DIR ?= build/compare/$(call compare_name,$(OLD))-$(call compare_name,$(NEW))

# Kit models, shared by both versions
COMPARE_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COMPARE_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
COMPARE_MODELS = \
	$(COMPARE_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(COMPARE_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(COMPARE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(COMPARE_CELL_MODELS)/sg13g2_udp.v \
	$(COMPARE_CELL_MODELS)/sg13g2_stdcell.v

# The testbench's build flags, with every run on one thread
COMPARE_VERILATOR = verilator --binary --timing --assert -j $(COMPARE_JOBS) --threads 1 \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--timescale 1ns/1ps -DFUNCTIONAL

.PHONY: compare

compare:
	@test -n "$(OLD)" -a -n "$(NEW)" || { echo "COMPARE ERROR: give OLD= and NEW="; exit 2; }
	@test -n "$(PDK_ROOT)" || { echo "COMPARE ERROR: PDK_ROOT is not set"; exit 2; }
	@mkdir -p $(COMPARE_DIR)
	python3 checks/side_by_side.py --old $(OLD) --new $(NEW) --work $(COMPARE_DIR) \
		--models $(COMPARE_MODELS) --verilator '$(COMPARE_VERILATOR)' --four-state '$(SIM_FOUR_STATE_SHARED)' \
		--simulator $(COMPARE_SIMULATOR) --seeds $(COMPARE_SEEDS) --reset-runs $(COMPARE_RESET_RUNS) \
		--jobs $(COMPARE_JOBS) --design $(COMPARE_DESIGN) --cases-from $(COMPARE_CASES_FROM) \
		--testbench $(COMPARE_TESTBENCH) $(if $(COMPARE_PLUSARGS),--plusargs $(COMPARE_PLUSARGS)) \
		$(if $(COMPARE_CASE_SET),--case-set $(COMPARE_CASE_SET)) $(if $(COMPARE_FLOOR),--floor $(COMPARE_FLOOR)) $(if $(COMPARE_RUNS),--runs $(foreach pattern,$(COMPARE_RUNS),'$(pattern)')) \
		2>&1 | tee $(COMPARE_DIR)/compare.rpt

# Core reset pulses over one, two and three clock edges on a stalled output
# beat, on the working tree's RTL in both simulators (run record
# reset-pulse-01). A run passes when it exits 0, its bench prints RESET PULSE
# PASS and no RESET PULSE FAIL, so an assertion that fires fails it.
RESET_PULSE_DIR ?= build/reset_pulse
RESET_PULSE_RTL ?= $(RTL)
RESET_PULSE_TB = tests/cases/reset_pulse/reset_pulse_tb.sv

.PHONY: probe-reset-pulse

probe-reset-pulse:
	@test -n "$(PDK_ROOT)" || { echo "RESET PULSE ERROR: PDK_ROOT is not set"; exit 2; }
	@rm -rf $(RESET_PULSE_DIR)
	@mkdir -p $(RESET_PULSE_DIR)
	@{ echo '+define+FUNCTIONAL'; for file in $(abspath $(COMPARE_MODELS) $(RESET_PULSE_RTL) $(RESET_PULSE_TB)); do \
		echo $$file; done; } > $(RESET_PULSE_DIR)/files.f
	@failed=0; \
	$(COMPARE_VERILATOR) --top-module reset_pulse_tb -Mdir $(RESET_PULSE_DIR)/two_state \
		$(COMPARE_MODELS) $(RESET_PULSE_RTL) $(RESET_PULSE_TB) > $(RESET_PULSE_DIR)/two_state_build.log 2>&1 \
		|| { tail -n 20 $(RESET_PULSE_DIR)/two_state_build.log; echo "RESET PULSE ERROR: two-state build failed"; exit 2; }; \
	for kind in two-state four-state; do \
		log=$(RESET_PULSE_DIR)/$$kind.log; status=0; \
		if [ $$kind = two-state ]; then \
			$(RESET_PULSE_DIR)/two_state/Vreset_pulse_tb > $$log 2>&1 || status=$$?; \
		else \
			$(subst {top},reset_pulse_tb,$(subst {filelist},$(RESET_PULSE_DIR)/files.f,$(SIM_FOUR_STATE_SHARED))) \
				+vcd=$(RESET_PULSE_DIR)/reset_pulse.vcd > $$log 2>&1 || status=$$?; \
		fi; \
		grep -E '^RESET PULSE' $$log || true; \
		if [ $$status -eq 0 ] && grep -qx 'RESET PULSE PASS' $$log && ! grep -q 'RESET PULSE FAIL' $$log; then \
			echo "$$kind: PASS"; \
		else \
			grep -v '^RESET PULSE' $$log | tail -n 4; echo "$$kind: FAIL, exit $$status ($$log)"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET PULSE PROBE PASS"; else echo "RESET PULSE PROBE FAIL"; exit 1; fi
