# Release 2.1: RESTART clears the penalty floor, as a metal-only ECO with the
# spare cells of the routed release 2.0 block. Included by the project
# Makefile. The project's rtl/, tb/, tests/cases/, model/ and design.json stay
# as at release 2.0; the patches in eco/ are applied to a copy of them under
# build/eco2/src, in the order below.

ECO_DIR := build/eco2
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

# The patched RTL, synthesized with release 2.0's script and settings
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

# The synthesized patch against the patched RTL
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence

.PHONY: eco-equivalence

eco-equivalence: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR)/inputs.sha256: FORCE | $(ECO_NETLIST)
	$(call checksum,$@,$(ECO_NETLIST) $(ECO_RTL) tools/equivalence.yaml $(EQUIV_LIBS),lanes=$(LANES) $(TOOL_VERSIONS))

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,$(ECO_EQUIV_DIR),$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_SYNTH_DIR)/sources.f,$(LANES),$(EQUIV_LIBS))
	touch $@

include eco/bench.mk

# CI: the patched RTL's design, bench, mutants and coverage
.PHONY: signoff-ci-eco

signoff-ci-eco: eco-sources
	signoff run signoff/$(TOP)_eco2.toml --only design,bench,mutants,coverage -j 4 --out build/signoff_ci_eco

# The ECO on release 2.0's routed database. Release 2.0 is rebuilt from the
# frozen scripts into build/pnr; every ECO stage saves its own database here.
ECO_PNR := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)/6_final
ECO_LEFS := $(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS)
ECO_ENV = $(PNR_ENV) PNR_DIR=$(ECO_PNR) NETLIST=$(ECO_NETLIST) ECO_START=$(ECO_START).odb

# $(call eco_stage,SCRIPT,THREADS)
eco_stage = mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports && \
	$(ECO_ENV) $(ROUTER) -exit -no_init -threads $(2) eco/flow/$(1).tcl > $(ECO_PNR)/logs/$(1).log 2>&1 \
	|| { tail -n 30 $(ECO_PNR)/logs/$(1).log; exit 1; }

.PHONY: eco-connect eco-route eco-final eco-layout

eco-connect: $(ECO_PNR)/9_1_connect.odb
eco-route: $(ECO_PNR)/9_2_route.def
eco-final: $(ECO_PNR)/9_final.odb
eco-layout: $(ECO_PNR)/9_final.gds

$(ECO_PNR)/9_1_connect.sha256: $(ECO_START).odb pnr-inputs-changed
	$(call pnr_inputs,$@,eco/flow/1_connect.tcl $(ECO_START).odb $(PNR_COMMON))

$(ECO_PNR)/9_1_connect.odb: $(ECO_PNR)/9_1_connect.sha256
	$(call eco_stage,1_connect,$(THREADS))

$(ECO_PNR)/9_2_route.sha256: $(ECO_PNR)/9_1_connect.odb pnr-inputs-changed
	$(call pnr_inputs,$@,eco/flow/2_route.tcl eco/splice_routes.py $(ECO_PNR)/9_1_connect.def \
		$(ECO_PNR)/9_1_changed_nets.txt $(ECO_PNR)/9_1_branch.txt $(PNR_COMMON))

$(ECO_PNR)/9_2_scratch.def: $(ECO_PNR)/9_2_route.sha256
	$(call eco_stage,2_route,$(ROUTE_THREADS))

$(ECO_PNR)/9_2_route.def: $(ECO_PNR)/9_2_scratch.def eco/splice_routes.py
	python3 eco/splice_routes.py --patched $(ECO_PNR)/9_1_connect.def --scratch $< \
		--nets $(ECO_PNR)/9_2_routed_nets.txt --branch eco_decode_branch \
		--trunk "$$(head -n 1 $(ECO_PNR)/9_1_branch.txt | cut -d ' ' -f 1)" --output $@.new
	mv $@.new $@

$(ECO_PNR)/9_final.sha256: $(ECO_PNR)/9_2_route.def pnr-inputs-changed
	$(call pnr_inputs,$@,eco/flow/3_final.tcl $< $(PNR_RCX_RULES) $(PNR_COMMON))

$(ECO_PNR)/9_final.odb: $(ECO_PNR)/9_final.sha256
	$(call eco_stage,3_final,$(THREADS))

$(ECO_PNR)/9_final.gds: flow/gds_merge.py $(ECO_PNR)/9_final.odb $(PNR_GDS) $(PNR_LAYER_MAP)
	$(PYTHON_LAYOUT) flow/gds_merge.py --def $(ECO_PNR)/9_final.def --map $(PNR_LAYER_MAP) \
		--lef $(ECO_LEFS) --gds $(PNR_GDS) --output $@ \
		> $(ECO_PNR)/logs/9_final_gds.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/9_final_gds.log; exit 1; }
	tail -n 1 $(ECO_PNR)/logs/9_final_gds.log

# The project's checks on the ECO's layout and netlist
ECO_CHECKS_DIR := $(ECO_DIR)/checks

.PHONY: eco-checks eco-views eco-all signoff-eco

eco-checks: $(ECO_PNR)/9_final.odb $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-cells check-hold check-clocks check-utilization check-scan check-spares \
		CHECKS_DIR=$(ECO_CHECKS_DIR) FINAL_DEF=$(ECO_PNR)/9_final.def SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt \
		UTILIZATION_STAGES="floorplan=$(PNR_DIR)/1_floorplan.def start=$(ECO_START).def final=$(ECO_PNR)/9_final.def"
	$(need_simulator)
	python3 checks/reset_check.py --rtl $(ECO_RTL) --netlist $(ECO_NETLIST) --models $(CHECK_MODELS) \
		--simulator '$(SIM_FOUR_STATE)' --work $(ECO_CHECKS_DIR)/reset | tee $(ECO_CHECKS_DIR)/reset_check.rpt

# Hand-off views of the ECO's layout. The views' own GDS check holds the
# GDS to the file that a configuration judges, so for the ECO it reads the
# ECO's configuration; its report is made first, and the views' make then
# finds it up to date.
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_DIR=$(ECO_DIR)/views VIEWS_LAYOUT=$(ECO_PNR)/9_final

eco-views: $(ECO_PNR)/9_final.gds
	$(ECO_VIEWS_MAKE) $(ECO_DIR)/views/$(TOP).gds $(ECO_DIR)/views/check/layout_pins.txt
	$(PYTHON_LAYOUT) flow/views_check_gds.py --gds $(ECO_DIR)/views/$(TOP).gds --signoff signoff/$(TOP)_eco2.toml \
		--def $(ECO_PNR)/9_final.def --pins $(ECO_DIR)/views/check/layout_pins.txt \
		> $(ECO_DIR)/views/check/gds.rpt.log 2>&1 \
		|| { grep -E '^FAIL|Error|Traceback' $(ECO_DIR)/views/check/gds.rpt.log | head -n 20; exit 1; }
	mv $(ECO_DIR)/views/check/gds.rpt.log $(ECO_DIR)/views/check/gds.rpt
	$(ECO_VIEWS_MAKE) views

eco-all: eco-sources eco-synth eco-equivalence eco-layout eco-masks eco-checks eco-views

signoff-eco: eco-all
	signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff_eco2

# Masks that differ from release 2.0, from a layer-by-layer comparison of
# the two GDS files. A metal-only fix may change metal and via masks alone.
ECO_MASKS_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

.PHONY: eco-masks eco-picture eco-layout-picture

eco-masks: $(ECO_PNR)/9_final.gds
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_LAYOUT) checks/mask_diff.py --old $(ECO_START).gds --new $< --allowed $(ECO_MASKS_ALLOWED) \
		> $(ECO_CHECKS_DIR)/masks.rpt || { grep -E '^mask diff|^FAIL|^MASK' $(ECO_CHECKS_DIR)/masks.rpt; exit 1; }
	grep -E ' differs |^MASKS' $(ECO_CHECKS_DIR)/masks.rpt

# Pictures of the ECO'd block and of the used spares with their new wires
eco-picture: $(ECO_PNR)/9_final.odb
	{ cat $(ECO_PNR)/9_1_changed_nets.txt; cut -d ' ' -f 1 $(ECO_PNR)/9_1_branch.txt | sort -u; } > $(ECO_PNR)/picture_nets.txt
	$(PYTHON_LAYOUT) flow/eco_picture.py --def $(ECO_PNR)/9_final.def --lef $(ECO_LEFS) --map $(PNR_LAYER_MAP) \
		--nets $(ECO_PNR)/picture_nets.txt --instances $(ECO_PNR)/9_1_used_spares.txt --png doc/eco2_spares.png

eco-layout-picture: $(ECO_PNR)/9_final.odb
	$(PNR_ENV) DEF=$(ECO_PNR)/9_final.def PNG=doc/eco2_layout.png WIRES=1 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -threads $(THREADS) flow/picture.tcl > $(ECO_PNR)/logs/layout_picture.log 2>&1 \
		|| { tail -n 20 $(ECO_PNR)/logs/layout_picture.log; exit 1; }
