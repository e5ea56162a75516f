# Side-by-side runs of two RTL versions, outside CI, such as
#   make compare OLD=325ce17 NEW=719eafb
#   make compare OLD=641e272 NEW=HEAD

include tools/compare.mk

# Versions and runs. A version is a commit or a folder with design.json and
# rtl/; a commit that carries ECO patches in eco/ (release 1.2 at 641e272)
# stands for its patched copy. The cases come from the newer one, where the
# older one has them too. COMPARE_FLOOR adds a run that writes the penalty
# floor.
OLD ?=
NEW ?=
COMPARE_SIMULATOR ?= two-state
COMPARE_SEEDS ?= 3
COMPARE_RESET_RUNS ?= 2
COMPARE_RUNS ?=
COMPARE_FLOOR ?=
COMPARE_JOBS ?= 4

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
		--jobs $(COMPARE_JOBS) $(if $(COMPARE_FLOOR),--floor $(COMPARE_FLOOR)) $(if $(COMPARE_RUNS),--runs $(foreach pattern,$(COMPARE_RUNS),'$(pattern)')) \
		2>&1 | tee $(COMPARE_DIR)/compare.rpt
