# Release 4.1: the five-lane derivative's reset centre tap on tap 5, as a
# metal-only ECO on release 4.0's routed five-lane block. Included by the
# project Makefile. Main's rtl/, tb/, tests/cases/, model/ and design files
# stay as released; the patches in eco/ are applied to a copy of them under
# build/eco1/src, in the order below.

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH_ORDER := model cases rtl bench design
ECO_PATCHES := $(wildcard $(foreach name,$(ECO_PATCH_ORDER),eco/$(name).patch))
ECO_BASE := rtl tb tests/cases model design_5lane.json
ECO_BASE_FILES := $(shell find $(ECO_BASE) -type f -not -name '*.pyc' | LC_ALL=C sort)
ECO_DEFINES := GRUNDY_XPIC_LANES=5
ECO_SDC := constraints/func_140.sdc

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

# The patched RTL, synthesized at five lanes with release 4.0's script and
# settings
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_INPUTS := $(filter-out $(RTL),$(SYNTH_INPUTS)) $(ECO_SDC)

.PHONY: eco-synth eco-equivalence

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO_SRC)/applied $(LIB_VIEWS)
	$(call checksum,$@,$(ECO_RTL) $(ECO_SYNTH_INPUTS),defines=$(ECO_DEFINES) sdc=$(ECO_SDC) $(TOOL_VERSIONS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(ECO_RTL) > $(ECO_SYNTH_DIR)/sources.f
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_SYNTH_DIR)/sources.f,,$(ECO_DEFINES),$(ECO_SDC)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(ECO_SYNTH_DIR)/results.rpt

# The synthesized patch against the patched RTL
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence

eco-equivalence: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR)/inputs.sha256: FORCE | $(ECO_NETLIST)
	$(call checksum,$@,$(ECO_NETLIST) $(ECO_RTL) tools/equivalence.yaml $(EQUIV_LIBS),defines=$(ECO_DEFINES) $(TOOL_VERSIONS))

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,$(ECO_EQUIV_DIR),$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_SYNTH_DIR)/sources.f,,$(EQUIV_LIBS),,$(ECO_DEFINES))
	touch $@


include eco/bench.mk

# CI: the patched copy's design, bench, mutants and coverage
.PHONY: signoff-ci-eco

signoff-ci-eco: eco-sources
	signoff run signoff/$(TOP)_5lane_eco1.toml --only design,bench,mutants,coverage -j 4 --out build/eco1/signoff_ci

# Release 4.0's derivative, rebuilt from the released scripts, against the
# release build's sums
.PHONY: check-release40

check-release40:
	python3 checks/same_build.py --reference checks/reference/release40.sha256 \
		build/5lane/synth/grundy_xpic.v=build/5lane/synth/grundy_xpic.v build/5lane/pnr/6_final.def=build/5lane/pnr/6_final.def

# The ECO on release 4.0's routed derivative, rebuilt into build/5lane/pnr;
# every ECO stage saves its own database here
ECO_PNR := $(ECO_DIR)/pnr
ECO_START := build/5lane/pnr/6_final
ECO_LEFS := $(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS)
ECO_ENV = $(PNR_ENV) LAYOUT=five_lane FUNC_SDC=$(ECO_SDC) PNR_DIR=$(ECO_PNR) NETLIST=$(ECO_NETLIST) \
	ECO_START=$(ECO_START).odb
ECO_COMMON := flow/settings.tcl flow/layout_five_lane.tcl flow/library/removed_cells.txt $(ECO_SDC) \
	constraints/interfaces.sdc $(PNR_VIEWS)

# $(call eco_stage,SCRIPT,THREADS)
eco_stage = mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports && \
	$(ECO_ENV) $(ROUTER) -exit -no_init -threads $(2) eco/flow/$(1).tcl > $(ECO_PNR)/logs/$(1).log 2>&1 \
	|| { tail -n 30 $(ECO_PNR)/logs/$(1).log; exit 1; }

.PHONY: eco-connect eco-route eco-final eco-layout

eco-connect: $(ECO_PNR)/9_1_connect.odb
eco-route: $(ECO_PNR)/9_2_route.def
eco-final: $(ECO_PNR)/9_final.odb
eco-layout: $(ECO_PNR)/9_final.gds

# The start is release 4.0's derivative, rebuilt by the five-lane rules; a
# make that is itself building that layout must not take this rule
ifneq ($(abspath $(PNR_DIR)),$(abspath $(dir $(ECO_START))))
$(ECO_START).odb:
	$(MAKE) --no-print-directory five-lane-finish
endif

$(ECO_PNR)/9_1_connect.sha256: $(ECO_START).odb pnr-inputs-changed
	$(call pnr_inputs,$@,eco/flow/1_connect.tcl $(ECO_START).odb $(ECO_COMMON))

$(ECO_PNR)/9_1_connect.odb: $(ECO_PNR)/9_1_connect.sha256
	$(call eco_stage,1_connect,$(THREADS))
	grep '^eco:' $(ECO_PNR)/logs/1_connect.log

# Wiring that led to lost pins, cut from nets that keep their Metal4 and
# Metal5
$(ECO_PNR)/9_1_cut.def: $(ECO_PNR)/9_1_connect.odb eco/cut_stubs.py
	python3 eco/cut_stubs.py --def $(ECO_PNR)/9_1_connect.def --cuts $(ECO_PNR)/9_1_cuts.txt --output $@.new
	mv $@.new $@

$(ECO_PNR)/9_2_route.sha256: $(ECO_PNR)/9_1_cut.def pnr-inputs-changed
	$(call pnr_inputs,$@,eco/flow/2_route.tcl flow/spare_keepout.tcl $(ECO_PNR)/9_1_cut.def \
		$(ECO_PNR)/9_1_changed_nets.txt $(ECO_PNR)/9_1_branch.txt $(ECO_COMMON))

$(ECO_PNR)/9_2_scratch.def: $(ECO_PNR)/9_2_route.sha256
	$(call eco_stage,2_route,$(ROUTE_THREADS))
	grep '^route:' $(ECO_PNR)/logs/2_route.log

$(ECO_PNR)/9_2_route.def: $(ECO_PNR)/9_2_scratch.def eco/splice_routes.py
	python3 eco/splice_routes.py --patched $(ECO_PNR)/9_1_cut.def --scratch $< \
		--nets $(ECO_PNR)/9_2_routed_nets.txt --branches $(ECO_PNR)/9_2_branches.txt --output $@.new
	mv $@.new $@

$(ECO_PNR)/9_final.sha256: $(ECO_PNR)/9_2_route.def pnr-inputs-changed
	$(call pnr_inputs,$@,eco/flow/3_final.tcl $(ECO_PNR)/9_2_route.def flow/extract.tcl $(PNR_RCX_RULES) $(ECO_COMMON))

$(ECO_PNR)/9_final.odb: $(ECO_PNR)/9_final.sha256
	$(call eco_stage,3_final,$(THREADS))
	grep -E '^9_final: ' $(ECO_PNR)/logs/3_final.log

$(ECO_PNR)/9_final.gds: flow/gds_merge.py $(ECO_PNR)/9_final.odb $(PNR_GDS) $(PNR_LAYER_MAP)
	$(PYTHON_LAYOUT) flow/gds_merge.py --def $(ECO_PNR)/9_final.def --map $(PNR_LAYER_MAP) \
		--lef $(ECO_LEFS) --gds $(PNR_GDS) --output $@ \
		> $(ECO_PNR)/logs/9_final_gds.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/9_final_gds.log; exit 1; }
	tail -n 1 $(ECO_PNR)/logs/9_final_gds.log

# The ECO'd netlist against the patched RTL's synthesized netlist, which
# eco-equivalence holds to the patched RTL
ECO_FINAL_EQUIV_DIR := $(ECO_DIR)/equivalence_final

.PHONY: eco-equivalence-final

eco-equivalence-final: $(ECO_PNR)/9_final.odb $(ECO_EQUIV_DIR)/passed
	$(call prove_netlists,$(ECO_FINAL_EQUIV_DIR),$(ECO_NETLIST),$(ECO_PNR)/9_final.v,$(EQUIV_LIBS),scan_out scan_tx_out)

include eco/checks.mk

# Everything of release 4.1 that sign-off judges
.PHONY: eco-all

eco-all: eco-sources eco-cases-check eco-synth eco-equivalence eco-layout eco-equivalence-final eco-scope eco-masks eco-checks eco-views
