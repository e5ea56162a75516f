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
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.PHONY: all ci signoff lib synth equivalence equivalence-place check-sdc early-synth early-place signoff-ci FORCE

# The included makefiles add their own stages to these two
all: lib synth check-sdc equivalence place equivalence-place

ci: lib synth check-sdc equivalence early-synth place check-place check-drop-in check-grades equivalence-place early-place signoff-ci \
	bench-lanes3 bench-lanes5

# A stage's inputs are summed into a checksum file that is rewritten only when
# the sum changes, so stages rerun on new content and never on a new date alone.
# $(call checksum,FILE,INPUT_FILES,SETTINGS)
define checksum
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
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
NETLIST := $(SYNTH_DIR)/$(TOP).v
SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SDC := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc /opt/signoff/sdc.tcl
SYNTH_INPUTS := $(RTL) $(SDC) tools/synth.tcl flow/library/removed_cells.txt $(LIB_VIEWS) $(SRAM_SLOW_LIBS) \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(LIB_VIEWS)
	$(call checksum,$@,$(SYNTH_INPUTS),lanes=$(LANES) $(TOOL_VERSIONS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/sources.f
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/sources.f,$(LANES)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_DIR)/results.rpt
	cat $(SYNTH_DIR)/unit_cells.rpt

# Constraints on the synthesized netlist, each mode alone
check-sdc: $(NETLIST)
	for mode in func shift; do \
		NETLIST=$(NETLIST) MODE=$$mode REPORT_DIR=$(SYNTH_DIR) sta -no_init -no_splash -exit constraints/check.tcl \
			> $(SYNTH_DIR)/check_$$mode.rpt || { grep '^CHECK' $(SYNTH_DIR)/check_$$mode.rpt; exit 1; }; \
		grep '^CHECK' $(SYNTH_DIR)/check_$$mode.rpt; \
	done

# Equivalence of the synthesized netlist and the RTL
EQUIV_DIR := build/equivalence
EQUIV_LIBS := $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: FORCE | $(NETLIST)
	$(call checksum,$@,$(NETLIST) $(RTL) tools/equivalence.yaml $(EQUIV_LIBS),lanes=$(LANES) $(TOOL_VERSIONS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,$(EQUIV_DIR),$(NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/sources.f,$(LANES),$(EQUIV_LIBS))
	touch $@

# Equivalence of the placed netlist, with its scan chains stitched
PNR_DIR ?= build/pnr
PLACED_NETLIST := $(PNR_DIR)/3_place.v
EQUIV_PLACE_DIR := build/equivalence_place

equivalence-place: $(EQUIV_PLACE_DIR)/passed

$(EQUIV_PLACE_DIR)/inputs.sha256: FORCE | $(PNR_DIR)/3_place.odb
	$(call checksum,$@,$(PLACED_NETLIST) $(RTL) tools/equivalence.yaml tools/drop_outputs.py $(EQUIV_LIBS),lanes=$(LANES) $(TOOL_VERSIONS))

$(EQUIV_PLACE_DIR)/passed: $(EQUIV_PLACE_DIR)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,$(EQUIV_PLACE_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/sources.f,$(LANES),$(EQUIV_LIBS),scan_out scan_tx_out)
	touch $@

# Sign-off
early-synth: $(NETLIST)
	signoff run signoff/$(TOP).toml --early $(NETLIST) --out build/signoff_early_synth

early-place: $(PNR_DIR)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/3_place.def --out build/signoff_early_place

signoff-ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff_ci

# Every stage, the project's own checks, then the whole sign-off run of the
# 160 MHz and the 140 MHz grade on the same layout, one after the other;
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_CORES ?= 12
SIGNOFF_ARGS ?=

signoff: all checks check-grades
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff
	signoff run signoff/$(TOP)_140.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff_140

# Testbench, layout and project checks
include tb/bench.mk
include flow/flow.mk
include checks/checks.mk
include flow/views.mk
include checks/compare.mk
