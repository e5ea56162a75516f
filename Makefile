# Grundy-XPIC block build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

TOP := grundy_xpic
# Empty takes the top's own default; a number overrides it for a build-only study
LANES ?=
# Defines of the RTL, such as the lane count of the five-lane derivative
DEFINES ?=
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.PHONY: all ci signoff lib synth equivalence equivalence-place check-sdc early-synth early-place signoff-ci FORCE

# The included makefiles add their own stages to these two
all: lib synth check-sdc equivalence place equivalence-place

# CI builds the two lane counts side by side, each in its own folders, and
# prints the logs and the time taken
CI_FOUR_LANE := synth check-sdc equivalence early-synth place check-place check-drop-in check-grades equivalence-place \
	early-place signoff-ci bench-lanes3 bench-lanes5
CI_FIVE_LANE := synth check-sdc equivalence early-synth place check-place check-drop-in check-grades equivalence-place \
	early-place signoff-ci

ci: lib
	@mkdir -p build/ci
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $(CI_FOUR_LANE) > build/ci/four_lane.log 2>&1 & four=$$!; \
	$(MAKE) --no-print-directory $(CI_FIVE_LANE) $(FIVE_LANE) > build/ci/five_lane.log 2>&1 & five=$$!; \
	wait $$four || status=1; \
	wait $$five || status=$$((status + 2)); end=$$(date +%s); \
	for part in four_lane five_lane; do echo "==== $$part CI log"; cat build/ci/$$part.log; done; \
	echo "ci: four-lane $$([ $$((status & 1)) -eq 0 ] && echo passed || echo FAILED)," \
		"five-lane $$([ $$((status & 2)) -eq 0 ] && echo passed || echo FAILED), $$((end - start)) s in all" \
		| tee build/ci/time.txt; \
	exit $$status

# A stage's inputs are summed into a checksum file that is rewritten only when
# the sum changes, so stages rerun on new content and never on a new date alone.
# $(call checksum,FILE,INPUT_FILES,SETTINGS)
# The two lane counts of CI check the shared library views at once, so each
# writes its own temporary file.
define checksum
@mkdir -p $(dir $(1)); new=$(1).new.$$$$; { sha256sum $(2); echo '$(3)'; } > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

FORCE:

# Restricted library views
LIB_DIR := build/lib
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIB_VIEWS := $(foreach corner,$(CORNERS),$(LIB_DIR)/sg13g2_stdcell_$(corner).lib) $(LIB_DIR)/sg13g2_stdcell.lef
LIB_INPUTS := flow/library/restrict_views.tcl flow/library/removed_cells.txt \
	$(foreach corner,$(CORNERS),$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

lib: $(LIB_VIEWS)

$(LIB_DIR)/inputs.sha256: FORCE
	$(call checksum,$@,$(LIB_INPUTS))

$(LIB_VIEWS) &: $(LIB_DIR)/inputs.sha256
	tclsh flow/library/restrict_views.tcl $(LIB_DIR)

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?=
NETLIST := $(SYNTH_DIR)/$(TOP).v
SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SDC := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc /opt/signoff/sdc.tcl
SYNTH_INPUTS := $(RTL) $(SDC) $(SYNTH_SDC) tools/synth.tcl flow/library/removed_cells.txt $(LIB_VIEWS) $(SRAM_SLOW_LIBS) \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(LIB_VIEWS)
	$(call checksum,$@,$(SYNTH_INPUTS),lanes=$(LANES) defines=$(DEFINES) sdc=$(SYNTH_SDC) $(TOOL_VERSIONS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/sources.f
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/sources.f,$(LANES),$(DEFINES),$(SYNTH_SDC)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_DIR)/results.rpt
	cat $(SYNTH_DIR)/unit_cells.rpt

# Constraints on the synthesized netlist, each mode alone
check-sdc: $(NETLIST)
	for check in func=$(FUNC_SDC) shift=constraints/shift.sdc; do \
		mode=$${check%%=*}; \
		NETLIST=$(NETLIST) MODE=$$mode MODE_SDC=$${check#*=} REPORT_DIR=$(SYNTH_DIR) \
			sta -no_init -no_splash -exit constraints/check.tcl \
			> $(SYNTH_DIR)/check_$$mode.rpt || { grep '^CHECK' $(SYNTH_DIR)/check_$$mode.rpt; exit 1; }; \
		grep '^CHECK' $(SYNTH_DIR)/check_$$mode.rpt; \
	done

# Equivalence of the synthesized netlist and the RTL
EQUIV_DIR ?= build/equivalence
EQUIV_LIBS := $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: FORCE | $(NETLIST)
	$(call checksum,$@,$(NETLIST) $(RTL) tools/equivalence.yaml $(EQUIV_LIBS),lanes=$(LANES) defines=$(DEFINES) $(TOOL_VERSIONS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,$(EQUIV_DIR),$(NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/sources.f,$(LANES),$(EQUIV_LIBS),,$(DEFINES))
	touch $@

# The four-lane netlist against release 3.1's RTL, read from the repository's
# history. It held up to commit fb4c988 and fails since the correlation write
# rule changed the function, so it stays out of the build and of CI.
RELEASE31 := 7fa2424
RELEASE31_DIR := build/release31

.PHONY: equivalence-release31

equivalence-release31: $(NETLIST)
	rm -rf $(RELEASE31_DIR)/rtl && mkdir -p $(RELEASE31_DIR)
	git archive $(RELEASE31) rtl design.json | tar -x -C $(RELEASE31_DIR)
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
		$(RELEASE31_DIR)/design.json $(RELEASE31_DIR) > $(RELEASE31_DIR)/sources.f
	$(call prove_equivalence,$(RELEASE31_DIR)/equivalence,$(NETLIST),$(SYNTH_DIR)/stages,$(RELEASE31_DIR)/sources.f,,$(EQUIV_LIBS))

# Equivalence of the placed netlist, with its scan chains stitched
PNR_DIR ?= build/pnr
PLACED_NETLIST := $(PNR_DIR)/3_place.v
EQUIV_PLACE_DIR ?= build/equivalence_place

equivalence-place: $(EQUIV_PLACE_DIR)/passed

$(EQUIV_PLACE_DIR)/inputs.sha256: FORCE | $(PNR_DIR)/3_place.odb
	$(call checksum,$@,$(PLACED_NETLIST) $(RTL) tools/equivalence.yaml tools/drop_outputs.py $(EQUIV_LIBS),lanes=$(LANES) defines=$(DEFINES) $(TOOL_VERSIONS))

$(EQUIV_PLACE_DIR)/passed: $(EQUIV_PLACE_DIR)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,$(EQUIV_PLACE_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/sources.f,$(LANES),$(EQUIV_LIBS),scan_out scan_tx_out,$(DEFINES))
	touch $@

# Sign-off
CONFIG ?= signoff/$(TOP).toml
SIGNOFF_BUILD ?= build

early-synth: $(NETLIST)
	signoff run $(CONFIG) --early $(NETLIST) --out $(SIGNOFF_BUILD)/signoff_early_synth

early-place: $(PNR_DIR)/3_place.odb
	signoff run $(CONFIG) --early $(PNR_DIR)/3_place.def --out $(SIGNOFF_BUILD)/signoff_early_place

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(SIGNOFF_BUILD)/signoff_ci

# The five-lane netlist against release 4.1's RTL: release 4.1's release
# commit with its RTL patch applied, as its make eco-sources did. It held up
# to commit fb4c988 and fails since the correlation write rule changed the
# function, so it stays out of the build and of CI.
RELEASE41 := c7138a0
RELEASE41_DIR := build/5lane/release41

.PHONY: equivalence-release41

equivalence-release41: FORCE
	$(MAKE) --no-print-directory five-lane-synth
	rm -rf $(RELEASE41_DIR)/rtl && mkdir -p $(RELEASE41_DIR)
	git archive $(RELEASE41) rtl design_5lane.json eco/rtl.patch | tar -x -C $(RELEASE41_DIR)
	patch -p1 -d $(RELEASE41_DIR) --no-backup-if-mismatch --fuzz=0 < $(RELEASE41_DIR)/eco/rtl.patch > $(RELEASE41_DIR)/patch.log
	! grep -q 'offset\|fuzz' $(RELEASE41_DIR)/patch.log
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
		$(RELEASE41_DIR)/design_5lane.json $(RELEASE41_DIR) > $(RELEASE41_DIR)/sources.f
	$(call prove_equivalence,$(RELEASE41_DIR)/equivalence,build/5lane/synth/$(TOP).v,build/5lane/synth/stages,$(RELEASE41_DIR)/sources.f,,$(EQUIV_LIBS),,GRUNDY_XPIC_LANES=5)

# Both layouts with every stage, the project's own checks and the hand-off
# views, then the whole sign-off runs one after the other: the 160 MHz and
# the 140 MHz grade on the four-lane layout, then the same two grades on the
# five-lane layout;
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_CORES ?= 12
SIGNOFF_ARGS ?=

signoff: all checks check-grades five-lane-all five-lane-eco five-lane-checks \
		five-lane-check-grades five-lane-views
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff
	signoff run signoff/$(TOP)_140.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff_140
	signoff run signoff/$(TOP)_5lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/5lane/signoff
	signoff run signoff/$(TOP)_5lane_140.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/5lane/signoff_140

# Five-lane derivative
# The same rules build it in folders of its own, with the lane count set by
# the define, synthesis and layout at 160 MHz and its own layout settings
# (release 4.0's outline, pins and banks): make five-lane-TARGET
FIVE_LANE := DEFINES=GRUNDY_XPIC_LANES=5 SYNTH_SDC=constraints/func.sdc FUNC_SDC=constraints/func.sdc \
	LAYOUT=five_lane SYNTH_DIR=build/5lane/synth PNR_DIR=build/5lane/pnr CHECKS_DIR=build/5lane/checks \
	EQUIV_DIR=build/5lane/equivalence EQUIV_PLACE_DIR=build/5lane/equivalence_place \
	CONFIG=signoff/grundy_xpic_5lane.toml SIGNOFF_BUILD=build/5lane \
	VIEWS_DIR=build/5lane/views VIEWS_SIGNOFF=signoff/grundy_xpic_5lane.toml VIEWS_DESIGN=design_5lane.json \
	GRADE_CONFIGS='signoff/grundy_xpic_5lane.toml signoff/grundy_xpic_5lane_140.toml' \
	VIEWS_MODES='func func_140 shift' VIEWS_DESIGN_140=design_5lane_140.json \
	SIGNOFF_SPEF_DIR=build/5lane/signoff_timing/parasitics FINAL_DEF=build/5lane/pnr/7_eco.def

five-lane-%: FORCE
	$(MAKE) --no-print-directory $* $(FIVE_LANE)

# Testbench, layout and project checks
include tb/bench.mk
include flow/flow.mk
include checks/checks.mk
include flow/views.mk
include checks/compare.mk
