# Project checks beside sign-off, included by the project Makefile

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
OPENROAD ?= openroad
PNR_DIR ?= build/pnr
LIB_DIR ?= build/lib
NETLIST ?= build/synth/grundy_xpic.v
LAYOUT ?= four_lane
FUNC_SDC ?= constraints/func.sdc
DEFINES ?=
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Views
CHECK_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_SRAM_LEFS := $(foreach sram,$(CHECK_SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
CHECK_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_LEFS := $(CHECK_TECH_LEF) $(LIB_DIR)/sg13g2_stdcell.lef $(CHECK_SRAM_LEFS)
CHECK_KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(CHECK_SRAM_LEFS)
CHECK_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach sram,$(CHECK_SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_RC_FILE ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Layouts judged, the flow's stage files by default
FINAL_DEF ?= $(PNR_DIR)/6_final.def
SCAN_DEF ?= $(FINAL_DEF)
SCAN_CHAINS ?= $(wildcard $(PNR_DIR)/scan_chains.txt)
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DEF)).spef)
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF)
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF)
UTILIZATION_STAGES ?= floorplan=$(PNR_DIR)/1_floorplan.def place=$(PNR_DIR)/3_place.def \
	cts=$(PNR_DIR)/4_cts.def route=$(PNR_DIR)/5_route.def final=$(FINAL_DEF)

# The simulator's command line comes from the tools include
define need_simulator
$(if $(SIM_FOUR_STATE),,$(error SIM_FOUR_STATE is not set: the tools include must give the four-state simulator command))
endef

.PHONY: checks check-cells check-cells-synth check-hold check-clocks check-utilization check-scan check-reset \
	check-spares

# Both layouts are drop-ins: the four-lane for release 2.0, the five-lane for
# release 4.0
checks: check-cells check-hold check-clocks check-utilization check-scan check-reset check-spares check-spare-access \
	check-drop-in-routed

check-cells:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/cell_usage.py --def $(FINAL_DEF) --kit-lef $(CHECK_KIT_LEFS) \
		--allowed-lef $(LIB_DIR)/sg13g2_stdcell.lef $(CHECK_SRAM_LEFS) \
		--removed flow/library/removed_cells.txt --scan --output $(CHECKS_DIR)/cell_usage.rpt

check-cells-synth: $(NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 checks/cell_usage.py --verilog $(NETLIST) --kit-lef $(CHECK_KIT_LEFS) \
		--allowed-lef $(LIB_DIR)/sg13g2_stdcell.lef $(CHECK_SRAM_LEFS) \
		--removed flow/library/removed_cells.txt --output $(CHECKS_DIR)/cell_usage_synth.rpt

check-hold:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DESIGN=$(FINAL_DEF) CHECK_LEF_FILES="$(CHECK_LEFS)" \
		$(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit checks/hold_buffers.tcl 2>&1 \
		| grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(CHECKS_DIR)/hold_buffers.rpt

# The chip delivers each clock early by the block's insertion delay, so the
# four-lane tree must stay near release 2.0's and the five-lane tree near
# release 4.0's, as their clock reports gave them.
ifeq ($(LAYOUT),four_lane)
CLOCK_INSERTION ?= core_clk:slow=2.180 core_clk:fast=0.954 tx_clk:slow=0.656 tx_clk:fast=0.304
CLOCK_INSERTION_BOUND ?= slow=0.060 fast=0.025
else ifeq ($(LAYOUT),five_lane)
CLOCK_INSERTION ?= core_clk:slow=2.121 core_clk:fast=0.937 tx_clk:slow=0.718 tx_clk:fast=0.350
CLOCK_INSERTION_BOUND ?= slow=0.060 fast=0.025
endif

check-clocks:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/clock_report.py --tool "$(OPENROAD)" --threads $(CHECK_THREADS) --design $(CLOCK_DEF) \
		--lef $(CHECK_LEFS) --sdc $(FUNC_SDC) --clocks core_clk tx_clk --corners slow fast \
		--liberty slow=$(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach sram,$(CHECK_SRAMS),--liberty slow=$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
		--liberty fast=$(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
		$(foreach sram,$(CHECK_SRAMS),--liberty fast=$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib) \
		$(if $(CLOCK_SPEF_SLOW),--spef slow=$(CLOCK_SPEF_SLOW)) $(if $(CLOCK_SPEF_FAST),--spef fast=$(CLOCK_SPEF_FAST)) \
		$(addprefix --insertion ,$(CLOCK_INSERTION)) $(addprefix --bound ,$(CLOCK_INSERTION_BOUND)) \
		--rc-script $(CHECK_RC_FILE) --work $(CHECKS_DIR)/clocks | tee $(CHECKS_DIR)/clock_report.rpt

# Both speed grades sign off the same layout: their configurations and design
# files may differ only in the core period, the func constraints and the goals
GRADE_CONFIGS ?= signoff/grundy_xpic.toml signoff/grundy_xpic_140.toml

.PHONY: check-grades

check-grades:
	python3 checks/grades.py $(GRADE_CONFIGS)

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/utilization.py --lef $(CHECK_LEFS) --stage $(UTILIZATION_STAGES) \
		| tee $(CHECKS_DIR)/utilization.rpt

check-scan:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	CHECK_DESIGN=$(SCAN_DEF) CHECK_LEF_FILES="$(CHECK_LEFS)" CHECK_NETLIST=$(CHECKS_DIR)/scan_shift/netlist.v \
		$(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit checks/write_netlist.tcl > $(CHECKS_DIR)/scan_shift/netlist.log 2>&1 \
		|| { tail -n 5 $(CHECKS_DIR)/scan_shift/netlist.log; echo "SCAN SHIFT ERROR: no netlist from $(SCAN_DEF)"; exit 2; }
	python3 checks/scan_shift.py --netlist $(CHECKS_DIR)/scan_shift/netlist.v --lef $(CHECK_KIT_LEFS) \
		--models $(CHECK_MODELS) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --simulator '$(SIM_FOUR_STATE)' \
		--work $(CHECKS_DIR)/scan_shift \
		| tee $(CHECKS_DIR)/scan_shift.rpt

# Spare groups of the layout: every spare cell, their area and both reach rules
check-spares:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/spare_report.py --def $(FINAL_DEF) --lef $(LIB_DIR)/sg13g2_stdcell.lef $(CHECK_SRAM_LEFS) \
		> $(CHECKS_DIR)/spares.rpt || { grep -E '^FAIL|^SPARES|^spare report' $(CHECKS_DIR)/spares.rpt; exit 1; }
	grep -E '^groups|configuration register|rows at most|^spare share|^used spares|^g[0-9]+ +spare_|^spares |figure|^SPARES' $(CHECKS_DIR)/spares.rpt

check-reset: $(NETLIST)
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)
	python3 checks/reset_check.py --rtl $(RTL) $(addprefix --define ,$(DEFINES)) --netlist $(NETLIST) \
		--models $(CHECK_MODELS) --simulator '$(SIM_FOUR_STATE)' --work $(CHECKS_DIR)/reset \
		| tee $(CHECKS_DIR)/reset_check.rpt

# Design review R37: the error unit's copy of the subfilter count started one
# off fails the bench at the top level's assertion that ties it to the tap
# update's count. Outside CI; its run is recorded in the run records.
.PHONY: probe-subfilter-count

probe-subfilter-count:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/assertion_probe.py --file rtl/error_unit.sv \
		--line 'kept_subfilter <= 2'"'"'(UPDATE_LAG % 4);' \
		--replacement 'kept_subfilter <= 2'"'"'(UPDATE_LAG % 4) + 2'"'"'d1;' \
		--assertion-file rtl/grundy_xpic.sv --assertion 'err_valid |-> u_error_unit.kept_subfilter == u_tap_update.error_subfilter' \
		--verilator 'verilator $(BENCH_VERILATOR_FLAGS)' --models $(BENCH_MODELS) --testbench $(BENCH_TB) \
		--plusargs '$(bench_args_workload) +period_ns=$(BENCH_PERIOD_NS)' --work $(CHECKS_DIR)/probe_subfilter_count \
		2>&1 | tee $(CHECKS_DIR)/probe_subfilter_count.rpt

# Schedule probes
# Each probe is a patch in tests/cases/probes and the bench run it takes
# (PATCH:RUN). The patch's own lines name the expected outcome: an assertion,
# a mismatch with the model, or a pass for a delay inside the budget.
# Outside CI.
PROBE_DIR ?= build/h_probes
PROBE_CASES := tests/cases/probes
PENALTY_PROBES := penalty_delay_3:workload penalty_delay_2:workload decorrelator_delay_2:config \
	decorrelator_delay_1:config decorrelator_delay_1_pinned:config
CORRELATION_PROBES := correlation_write_late:config

probe_patch = $(word 1,$(subst :, ,$(1)))
probe_run = $(word 2,$(subst :, ,$(1)))

# $(call run_probes,REPORT,PROBES)
define run_probes
	@mkdir -p $(PROBE_DIR)
	@{ failed=0; \
	$(foreach probe,$(2),echo "probe $(call probe_patch,$(probe)), bench run $(call probe_run,$(probe))"; \
		python3 checks/assertion_probe.py --patch $(PROBE_CASES)/$(call probe_patch,$(probe)).patch \
		--verilator 'verilator $(BENCH_VERILATOR_FLAGS)' --models $(BENCH_MODELS) --testbench $(BENCH_TB) \
		--plusargs '$(bench_args_$(call probe_run,$(probe))) +period_ns=$(BENCH_PERIOD_NS)' \
		--work $(PROBE_DIR)/$(call probe_patch,$(probe)) || failed=$$((failed + 1)); echo;) \
	if [ $$failed -eq 0 ]; then echo "PROBES PASS: $(words $(2)) of $(words $(2))"; \
	else echo "PROBES FAIL: $$failed of $(words $(2)) without the expected outcome"; exit 1; fi; } \
		2>&1 | tee $(PROBE_DIR)/$(1).rpt
endef

.PHONY: probe-penalty-path probe-correlation-writes

probe-penalty-path:
	$(call run_probes,probe_penalty_path,$(PENALTY_PROBES))

probe-correlation-writes:
	$(call run_probes,probe_correlation_writes,$(CORRELATION_PROBES))

# Drop-in and spare access
# The drop-in check holds a layout to its reference's outline, pins, SRAMs
# and straps: release 2.0's at four lanes, release 4.0's at five. The spare
# access check needs the router to read the layout, since
# the stage files are in its own database format.
DROP_IN_DEF ?= $(PNR_DIR)/3_place.def
DROP_IN_REFERENCE ?= checks/reference/$(if $(filter five_lane,$(LAYOUT)),release40,release20)_drop_in.json
SPARE_ACCESS_DESIGN ?= $(basename $(FINAL_DEF)).odb
ROUTER ?= openroad

.PHONY: check-drop-in check-drop-in-routed check-spare-access

# The routed block against its reference, as the placed one is in CI
check-drop-in-routed:
	$(MAKE) --no-print-directory check-drop-in DROP_IN_DEF=$(FINAL_DEF)

check-drop-in:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/drop_in.py --def $(DROP_IN_DEF) --reference $(DROP_IN_REFERENCE) --self-test \
		--output $(CHECKS_DIR)/drop_in.rpt

check-spare-access:
	@mkdir -p $(CHECKS_DIR)
	status=0; CHECK_DESIGN=$(SPARE_ACCESS_DESIGN) CHECK_LEF_FILES="$(CHECK_LEFS)" \
		$(ROUTER) -no_init -threads $(CHECK_THREADS) -exit checks/spare_access.tcl > $(CHECKS_DIR)/spare_access.rpt 2>&1 \
		|| status=$$?; grep -E '^spare pins|^pins with|^shut in|^spare AND2|^fewest|^FAIL|^SPARE ACCESS' $(CHECKS_DIR)/spare_access.rpt \
		|| tail -n 5 $(CHECKS_DIR)/spare_access.rpt; exit $$status

# Release 3.1's four-lane build
# Release 4.0 to commit fb4c988 built release 3.1's four-lane netlist and
# routed layout byte for byte. The correlation write rule changed both, so the
# check stays out of the build and of CI. The reference sums come from a clean
# build of release 3.1 (commit 7fa2424), one sha256sum line a file, named from
# the project root.
RELEASE31_REFERENCE ?= checks/reference/release31.sha256
RELEASE31_NETLIST ?= build/synth/grundy_xpic.v
RELEASE31_DEF ?= build/pnr/6_final.def

.PHONY: check-release31

check-release31:
	python3 checks/same_build.py --reference $(RELEASE31_REFERENCE) \
		build/synth/grundy_xpic.v=$(RELEASE31_NETLIST) build/pnr/6_final.def=$(RELEASE31_DEF)

# Routed standard-cell area by class, and with AREA_REFERENCE set to another
# routed DEF (release 2.0's, rebuilt from 91f4064), the growth of each class
AREA_REFERENCE ?=

.PHONY: area-classes

area-classes:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/area_classes.py --def $(FINAL_DEF) $(if $(AREA_REFERENCE),--reference $(AREA_REFERENCE)) \
		--lef $(LIB_DIR)/sg13g2_stdcell.lef $(foreach sram,$(CHECK_SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) \
		| tee $(CHECKS_DIR)/area_classes.rpt
