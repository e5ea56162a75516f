# Release 1.2: the penalty floor as an ECO on the routed release 1.1 block.
# Included by the project Makefile. The project's rtl/, tb/, tests/cases/,
# model/ and design.json stay as at release 1.1; the patches in eco/ are
# applied to a copy of them under build/eco1/src, in the order below.

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH_ORDER := model cases rtl bench design
ECO_PATCHES := $(wildcard $(foreach name,$(ECO_PATCH_ORDER),eco/$(name).patch))
ECO_BASE := rtl tb tests/cases model design.json
ECO_BASE_FILES := $(shell find $(ECO_BASE) -type f -not -name '*.pyc' | LC_ALL=C sort)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_DIR)/sources.sha256: FORCE
	$(call checksum,$@,$(ECO_PATCHES) $(ECO_BASE_FILES))

# A patch that does not apply cleanly (a fuzz or an offset counts) stops make
$(ECO_SRC)/applied: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_BASE) $(ECO_SRC)/
	find $(ECO_SRC) -name '__pycache__' -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
		patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --fuzz=0 -s < $$patch > $(ECO_DIR)/patch.log 2>&1 \
			|| { cat $(ECO_DIR)/patch.log; echo "ECO: $$patch does not apply"; exit 1; }; \
		if grep -q 'offset\|fuzz' $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; echo "ECO: $$patch applies only with an offset"; exit 1; fi; \
		echo "applied $$patch"; \
	done
	touch $@

# The patched RTL, synthesized with release 1.1's script and settings
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_INPUTS := $(filter-out $(RTL),$(SYNTH_INPUTS))

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO_SRC)/applied $(LIB_VIEWS)
	$(call checksum,$@,$(ECO_RTL) $(ECO_SYNTH_INPUTS),lanes=$(LANES) $(TOOL_VERSIONS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(ECO_RTL) > $(ECO_SYNTH_DIR)/sources.f
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_SYNTH_DIR)/sources.f,$(LANES)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(ECO_SYNTH_DIR)/results.rpt
	cat $(ECO_SYNTH_DIR)/unit_cells.rpt

# The patch on release 1.1's routed database. Release 1.1 is rebuilt from the
# frozen scripts into build/pnr; every ECO stage saves its own database here.
ECO_PNR := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)/6_final
ECO_LEFS := $(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS)
ECO_ENV = $(PNR_ENV) PNR_DIR=$(ECO_PNR) NETLIST=$(ECO_NETLIST) ECO_START=$(ECO_START).odb \
	ECO_EDITS=$(ECO_PNR)/edits.tcl

# $(call eco_stage,SCRIPT,THREADS)
eco_stage = mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports && \
	$(ECO_ENV) $(ROUTER) -exit -no_init -threads $(2) eco/flow/$(1).tcl > $(ECO_PNR)/logs/$(1).log 2>&1 \
	|| { tail -n 30 $(ECO_PNR)/logs/$(1).log; exit 1; }

.PHONY: eco-edits eco-patch

eco-edits: $(ECO_PNR)/edits.tcl
eco-patch: $(ECO_PNR)/8_1_patch.odb

$(ECO_PNR)/edits.sha256: FORCE | $(ECO_NETLIST) $(ECO_START).odb
	$(call checksum,$@,eco/cone_patch.py $(NETLIST) $(ECO_NETLIST) $(ECO_START).v $(ECO_START).def \
		$(PNR_DIR)/scan_chains.txt $(ECO_LEFS) $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib)

$(ECO_PNR)/edits.tcl: $(ECO_PNR)/edits.sha256
	mkdir -p $(ECO_PNR)/reports
	python3 eco/cone_patch.py --old $(NETLIST) --new $(ECO_NETLIST) --layout-netlist $(ECO_START).v \
		--layout-def $(ECO_START).def --chains $(PNR_DIR)/scan_chains.txt --lef $(ECO_LEFS) \
		--liberty $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib --tcl $@.new \
		--chains-out $(ECO_PNR)/scan_chains.txt --report $(ECO_PNR)/reports/cone_patch.rpt \
		--new-cells $(ECO_PNR)/new_cells.txt
	mv $@.new $@

$(ECO_PNR)/8_1_patch.sha256: $(ECO_PNR)/edits.tcl pnr-inputs-changed
	$(call pnr_inputs,$@,eco/flow/1_patch.tcl $< $(ECO_START).odb $(PNR_COMMON))

$(ECO_PNR)/8_1_patch.odb: $(ECO_PNR)/8_1_patch.sha256
	$(call eco_stage,1_patch,$(ROUTE_THREADS))

$(ECO_PNR)/8_2_repair.sha256: $(ECO_PNR)/8_1_patch.odb pnr-inputs-changed
	$(call pnr_inputs,$@,eco/flow/2_repair.tcl tools/eco_repair.tcl $< $(ECO_PNR)/new_cells.txt $(PNR_COMMON))

$(ECO_PNR)/8_2_repair.odb: $(ECO_PNR)/8_2_repair.sha256
	$(call eco_stage,2_repair,$(ROUTE_THREADS))

$(ECO_PNR)/8_final.sha256: $(ECO_PNR)/8_2_repair.odb pnr-inputs-changed
	$(call pnr_inputs,$@,eco/flow/3_final.tcl $< $(PNR_RCX_RULES) $(PNR_COMMON))

$(ECO_PNR)/8_final.odb: $(ECO_PNR)/8_final.sha256
	$(call eco_stage,3_final,$(THREADS))

.PHONY: eco-layout
eco-layout: $(ECO_PNR)/8_final.gds

$(ECO_PNR)/8_final.gds: flow/gds_merge.py $(ECO_PNR)/8_final.odb $(PNR_GDS) $(PNR_LAYER_MAP)
	$(PYTHON_LAYOUT) flow/gds_merge.py --def $(ECO_PNR)/8_final.def --map $(PNR_LAYER_MAP) \
		--lef $(ECO_LEFS) --gds $(PNR_GDS) --output $@ \
		> $(ECO_PNR)/logs/8_final_gds.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/8_final_gds.log; exit 1; }
	tail -n 1 $(ECO_PNR)/logs/8_final_gds.log

# The frozen table of the ECO's sign-off follows from the patch; make fails
# when the committed copy differs from the one this build gives
ECO_FROZEN := signoff/grundy_xpic_eco1.frozen.toml

.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_PNR)/frozen.toml
	cmp -s $< $(ECO_FROZEN) || { diff $(ECO_FROZEN) $< | head -n 20; \
		echo "ECO: $(ECO_FROZEN) differs from this build's; copy $< over it"; exit 1; }

$(ECO_PNR)/frozen.toml: eco/frozen_table.py $(ECO_PNR)/edits.tcl
	python3 eco/frozen_table.py --report $(ECO_PNR)/reports/cone_patch.rpt --start $(ECO_START).def --output $@
include eco/bench.mk

# The synthesized patch against the patched RTL
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence

.PHONY: eco-equivalence eco-checks eco-views eco-all signoff-ci-eco signoff-eco

eco-equivalence: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR)/inputs.sha256: FORCE | $(ECO_NETLIST)
	$(call checksum,$@,$(ECO_NETLIST) $(ECO_RTL) tools/equivalence.yaml $(EQUIV_LIBS),lanes=$(LANES) $(TOOL_VERSIONS))

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,$(ECO_EQUIV_DIR),$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_SYNTH_DIR)/sources.f,$(LANES),$(EQUIV_LIBS))
	touch $@

# The project's checks on the ECO's layout and netlist
ECO_CHECKS_DIR := $(ECO_DIR)/checks

eco-checks: $(ECO_PNR)/8_final.odb $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-cells check-hold check-clocks check-utilization check-scan \
		CHECKS_DIR=$(ECO_CHECKS_DIR) FINAL_DEF=$(ECO_PNR)/8_final.def SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt \
		UTILIZATION_STAGES="floorplan=$(PNR_DIR)/1_floorplan.def patch=$(ECO_PNR)/8_1_patch.def final=$(ECO_PNR)/8_final.def"
	$(need_simulator)
	python3 checks/reset_check.py --rtl $(ECO_RTL) --netlist $(ECO_NETLIST) --models $(CHECK_MODELS) \
		--simulator '$(SIM_FOUR_STATE)' --work $(ECO_CHECKS_DIR)/reset | tee $(ECO_CHECKS_DIR)/reset_check.rpt

# Hand-off views of the ECO's layout. The views' own GDS check holds the
# GDS to the file that a configuration judges, so for the ECO it reads the
# ECO's configuration; its report is made first, and the views' make then
# finds it up to date.
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_DIR=$(ECO_DIR)/views VIEWS_LAYOUT=$(ECO_PNR)/8_final

eco-views: $(ECO_PNR)/8_final.gds
	$(ECO_VIEWS_MAKE) $(ECO_DIR)/views/$(TOP).gds $(ECO_DIR)/views/check/layout_pins.txt
	$(PYTHON_LAYOUT) flow/views_check_gds.py --gds $(ECO_DIR)/views/$(TOP).gds --signoff signoff/$(TOP)_eco1.toml \
		--def $(ECO_PNR)/8_final.def --pins $(ECO_DIR)/views/check/layout_pins.txt \
		> $(ECO_DIR)/views/check/gds.rpt.log 2>&1 \
		|| { grep -E '^FAIL|Error|Traceback' $(ECO_DIR)/views/check/gds.rpt.log | head -n 20; exit 1; }
	mv $(ECO_DIR)/views/check/gds.rpt.log $(ECO_DIR)/views/check/gds.rpt
	$(ECO_VIEWS_MAKE) views

eco-all: eco-sources eco-synth eco-equivalence eco-layout eco-frozen-table eco-checks eco-views

# CI: the patched RTL's design, bench, mutants and coverage
signoff-ci-eco: eco-sources
	signoff run signoff/$(TOP)_eco1.toml --only design,bench,mutants,coverage -j 4 --out build/signoff_ci_eco

# Picture of the ECO's routed layout
ECO_PICTURE ?= doc/layout_eco1.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): flow/picture.tcl $(ECO_PNR)/8_final.odb
	$(PNR_ENV) DEF=$(ECO_PNR)/8_final.def PNG=$@ WIRES=1 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -threads $(THREADS) flow/picture.tcl > $(ECO_PNR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(ECO_PNR)/logs/picture.log; exit 1; }

# Where the patch's cells went
ECO_CELLS_PICTURE ?= doc/layout_eco1_cells.png

.PHONY: eco-cells-picture
eco-cells-picture: $(ECO_CELLS_PICTURE)

$(ECO_CELLS_PICTURE): eco/picture_patch.py $(ECO_PNR)/8_final.odb
	python3 eco/picture_patch.py --def $(ECO_PNR)/8_final.def --new-cells $(ECO_PNR)/new_cells.txt \
		--lef $(PNR_MACRO_LEFS) --output $@
