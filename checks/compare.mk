# Side-by-side runs of two RTL versions, outside CI, such as
#   make compare OLD=325ce17 NEW=719eafb
#   make compare OLD=719eafb NEW=eco
# Included after eco/eco.mk.

include tools/compare.mk

# Versions and runs. A version is a commit, eco (the patched copy that
# eco-sources makes) or a folder with design.json and rtl/. The cases come
# from the newer one, where the older one has them too. COMPARE_FLOOR adds a
# run that writes the penalty floor.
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

compare: $(if $(filter eco,$(OLD) $(NEW)),eco-sources)
	@test -n "$(OLD)" -a -n "$(NEW)" || { echo "COMPARE ERROR: give OLD= and NEW="; exit 2; }
	@test -n "$(PDK_ROOT)" || { echo "COMPARE ERROR: PDK_ROOT is not set"; exit 2; }
	@mkdir -p $(COMPARE_DIR)
	python3 checks/side_by_side.py --old $(OLD) --new $(NEW) --work $(COMPARE_DIR) --eco-sources $(ECO_SRC) \
		--models $(COMPARE_MODELS) --verilator '$(COMPARE_VERILATOR)' --four-state '$(SIM_FOUR_STATE_SHARED)' \
		--simulator $(COMPARE_SIMULATOR) --seeds $(COMPARE_SEEDS) --reset-runs $(COMPARE_RESET_RUNS) \
		--jobs $(COMPARE_JOBS) $(if $(COMPARE_FLOOR),--floor $(COMPARE_FLOOR)) $(if $(COMPARE_RUNS),--runs $(foreach pattern,$(COMPARE_RUNS),'$(pattern)')) \
		2>&1 | tee $(COMPARE_DIR)/compare.rpt

# Proof of the ECO against release 1.1, with the penalty floor register tied
# low in a copy of the patched RTL. The golden is the project's own RTL, which
# is release 1.1's.
FLOOR_DIR := build/eco1/floor_zero
FLOOR_SRC := $(FLOOR_DIR)/src
FLOOR_NETLIST := $(FLOOR_DIR)/synth/$(TOP).v
FLOOR_BUDGET_S ?= 900

.PHONY: floor-zero-sources floor-zero-synth floor-zero-proof

floor-zero-sources: $(FLOOR_SRC)/applied

$(FLOOR_SRC)/applied: checks/floor_tied.patch $(ECO_SRC)/applied
	rm -rf $(FLOOR_SRC)
	mkdir -p $(FLOOR_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tests $(ECO_SRC)/design.json $(FLOOR_SRC)/
	patch -p1 -d $(FLOOR_SRC) --no-backup-if-mismatch --fuzz=0 < checks/floor_tied.patch > $(FLOOR_DIR)/patch.log 2>&1 \
		|| { cat $(FLOOR_DIR)/patch.log; exit 1; }
	if grep -q 'offset\|fuzz' $(FLOOR_DIR)/patch.log; then cat $(FLOOR_DIR)/patch.log; exit 1; fi
	touch $@

floor-zero-synth: $(FLOOR_NETLIST)

$(FLOOR_NETLIST): $(FLOOR_SRC)/applied tools/synth.tcl | $(LIB_VIEWS)
	mkdir -p $(@D)
	printf '%s\n' $(addprefix $(FLOOR_SRC)/,$(RTL)) > $(@D)/sources.f
	rm -rf $(@D)/stages
	$(call synthesize,$(@D),$(@D)/sources.f,) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area)' $(@D)/results.rpt

floor-zero-proof: $(FLOOR_NETLIST)
	mkdir -p $(FLOOR_DIR)/proof
	printf '%s\n' $(RTL) > $(FLOOR_DIR)/release.f
	$(call prove_after_reset,$(FLOOR_DIR)/proof,$(FLOOR_NETLIST),$(FLOOR_DIR)/synth/stages,$(FLOOR_DIR)/release.f,$(EQUIV_LIBS),$(FLOOR_BUDGET_S))
