# Hand-off views of the routed block; the top Makefile includes this after flow/flow.mk

VIEWS_DIR ?= build/views
# A mode func_GRADE hands off the constraints of a second speed grade of the
# same layout, constraints/func_GRADE.sdc, with the periods of VIEWS_DESIGN_GRADE
VIEWS_MODES ?= func shift

# A model's output arrival may differ from the flat layout's by this much (ns)
VIEWS_TOLERANCE ?= 0.03

# The ECO's database takes the place of 6_final once the ECO stage has made one
VIEWS_STAGE ?= $(if $(wildcard $(PNR_DIR)/7_eco.odb),7_eco,6_final)
VIEWS_LAYOUT := $(PNR_DIR)/$(VIEWS_STAGE)

# The SRAM views name the fast corner at -55 C
VIEWS_SRAM_CORNER.slow_1p08V_125C := slow_1p08V_125C
VIEWS_SRAM_CORNER.typ_1p20V_25C := typ_1p20V_25C
VIEWS_SRAM_CORNER.fast_1p32V_m40C := fast_1p32V_m55C

# Max and min RC as sign-off makes them from the nominal extraction
VIEWS_CAPACITANCE_SCALE.slow_1p08V_125C := 1.12
VIEWS_CAPACITANCE_SCALE.typ_1p20V_25C := 1.0
VIEWS_CAPACITANCE_SCALE.fast_1p32V_m40C := 0.88

# The flat constraints name registers by their latency at this corner
VIEWS_SDC_CORNER := slow_1p08V_125C

# The GDS view must be the file that this configuration's sign-off judges
VIEWS_SIGNOFF ?= signoff/$(TOP).toml

# The functional constraints handed off clock the block as this design file
# does (160 MHz)
VIEWS_DESIGN ?= design.json
views_periods = $(shell python3 -c 'import json, sys; \
	print(" ".join("%s %s" % (c["port"], c["period_ns"]) for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))
VIEWS_PERIODS = $(call views_periods,$(VIEWS_DESIGN))
VIEWS_DESIGN_140 ?=

views_libs = $(LIB_DIR)/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(PNR_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(VIEWS_SRAM_CORNER.$(1)).lib)

VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_supplies.v \
	$(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEWS_DIR)/cell_usage.rpt \
	$(VIEWS_DIR)/$(TOP)_spares.rpt
VIEWS_CHECKS := $(addprefix $(VIEWS_DIR)/check/,gds.rpt abstract.rpt feed.rpt supplies.rpt spef.rpt usage.rpt) \
	$(foreach corner,$(CORNERS),$(VIEWS_DIR)/check/model_$(corner).rpt \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/check/netlist_$(corner).$(mode).rpt))
VIEWS_FLAT := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/check/flat_$(corner).txt)
VIEWS_PINS := $(VIEWS_DIR)/check/layout_pins.txt
VIEWS_LEFS := $(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS)

VIEWS_INPUTS := $(VIEWS_LAYOUT).odb $(VIEWS_LAYOUT).def $(VIEWS_LAYOUT).gds flow/views.mk \
	flow/views.tcl flow/views_abstract.tcl flow/views_constraints.tcl \
	flow/views_check_model.tcl flow/views_check_netlist.tcl flow/views_check_abstract.tcl \
	flow/views_check_feed.tcl flow/views_check_supplies.tcl flow/views_check_gds.py flow/views_check_spef.py \
	flow/views_check_usage.py \
	$(FUNC_SDC) constraints/shift.sdc constraints/interfaces.sdc /opt/signoff/sdc.tcl \
	$(foreach mode,$(filter func_%,$(VIEWS_MODES)),constraints/$(mode).sdc $(VIEWS_DESIGN_$(mode:func_%=%))) \
	$(foreach corner,$(CORNERS),$(call views_libs,$(corner))) \
	$(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) $(PNR_RCX_RULES) \
	checks/cell_usage.py flow/library/removed_cells.txt checks/spare_report.py checks/placement_check.py

# $(call views_session,SCRIPT,LOG,ENVIRONMENT)
views_session = mkdir -p $(VIEWS_DIR)/logs && \
	$(3) $(ROUTER) -exit -no_init -threads $(THREADS) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
	|| { tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }

.PHONY: views

views: $(VIEWS_DIR)/passed

# The whole sign-off run hands off the views of the layout it judged
signoff: views

# Every view is written again when the content of an input changes
$(VIEWS_DIR)/inputs.sha256: FORCE | $(VIEWS_LAYOUT).odb $(VIEWS_LAYOUT).gds
	$(call checksum,$@,$(VIEWS_INPUTS),$(VIEWS_STAGE) $(ROUTER) $(VIEWS_TOLERANCE))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/inputs.sha256
	cp $(VIEWS_LAYOUT).gds $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_supplies.v $(VIEWS_PINS) &: $(VIEWS_DIR)/inputs.sha256
	$(call views_session,flow/views_abstract.tcl,abstract,VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_LAYOUT).odb)

# The timing models are written from the functional constraints without
# set_driving_cell, which would put the slow library's buffer into every arc
# A grade's constraints source func.sdc beside them, so both are copied.
$(VIEWS_DIR)/work/func.sdc: $(VIEWS_DIR)/inputs.sha256
	mkdir -p $(dir $@)
	cp $(sort constraints/func.sdc $(FUNC_SDC)) $(dir $@)
	grep -v '^set_driving_cell' constraints/interfaces.sdc > $(dir $@)interfaces.sdc

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/check/flat_%.txt: $(VIEWS_DIR)/work/func.sdc
	$(call views_session,flow/views.tcl,$*,VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_LAYOUT).odb VIEWS_CORNER=$* \
		VIEWS_LIBS='$(call views_libs,$*)' VIEWS_SDC=$(dir $<)$(notdir $(FUNC_SDC)) VIEWS_TECH_LEF=$(PNR_TECH_LEF) \
		VIEWS_RCX_RULES=$(PNR_RCX_RULES) VIEWS_CAPACITANCE_SCALE=$(VIEWS_CAPACITANCE_SCALE.$*))

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_$(VIEWS_SDC_CORNER).spef
	$(call views_session,flow/views_constraints.tcl,$*,VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_LAYOUT).odb \
		VIEWS_MODE=$* VIEWS_LIBS='$(call views_libs,$(VIEWS_SDC_CORNER))' VIEWS_SPEF=$< \
		VIEWS_SDC=$(if $(filter func,$*),$(FUNC_SDC),constraints/$*.sdc))

$(VIEWS_DIR)/cell_usage.rpt: $(VIEWS_DIR)/inputs.sha256
	mkdir -p $(VIEWS_DIR)/logs
	$(MAKE) --no-print-directory check-cells FINAL_DEF=$(VIEWS_LAYOUT).def CHECKS_DIR=$(VIEWS_DIR)/work \
		> $(VIEWS_DIR)/logs/cell_usage.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/cell_usage.log; exit 1; }
	cp $(VIEWS_DIR)/work/cell_usage.rpt $@

# Spare cells of the layout handed off, for metal-only fixes
$(VIEWS_DIR)/$(TOP)_spares.rpt: $(VIEWS_DIR)/inputs.sha256
	mkdir -p $(VIEWS_DIR)/work
	python3 checks/spare_report.py --def $(VIEWS_LAYOUT).def --lef $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) \
		> $(VIEWS_DIR)/work/spares.rpt || { grep -E '^FAIL|^SPARES|^spare report' $(VIEWS_DIR)/work/spares.rpt; exit 1; }
	cp $(VIEWS_DIR)/work/spares.rpt $@

# $(call views_check,REPORT,COMMAND)
views_check = $(2) > $(1).log 2>&1 || { grep -E '^FAIL|Error|Traceback' $(1).log | head -n 20; exit 1; }; mv $(1).log $(1)

# The GDS is the file that sign-off's DRC and LVS read, held to the DEF
$(VIEWS_DIR)/check/gds.rpt: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_PINS) $(VIEWS_SIGNOFF)
	$(call views_check,$@,$(PYTHON_LAYOUT) flow/views_check_gds.py --gds $< --signoff $(VIEWS_SIGNOFF) \
		--def $(VIEWS_LAYOUT).def --pins $(VIEWS_PINS))

$(VIEWS_DIR)/check/abstract.rpt: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_PINS)
	$(call views_check,$@,CHECK_REFERENCE=$(VIEWS_PINS) CHECK_TECH_LEF=$(PNR_TECH_LEF) CHECK_ABSTRACT=$< \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/views_check_abstract.tcl)

# The abstract in a scratch chip whose TopMetal2 mesh must reach every strap
$(VIEWS_DIR)/check/feed.rpt: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_PINS)
	$(call views_check,$@,CHECK_REFERENCE=$(VIEWS_PINS) CHECK_WORK=$(VIEWS_DIR)/work CHECK_TECH_LEF=$(PNR_TECH_LEF) \
		CHECK_CELL_LEF=$(firstword $(PNR_CELL_LEFS)) CHECK_ABSTRACT=$< \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/views_check_feed.tcl)

$(VIEWS_DIR)/check/supplies.rpt: $(VIEWS_DIR)/$(TOP)_supplies.v $(VIEWS_PINS)
	$(call views_check,$@,CHECK_REFERENCE=$(VIEWS_PINS) CHECK_LEFS='$(VIEWS_LEFS)' CHECK_NETLIST=$< \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/views_check_supplies.tcl)

$(VIEWS_DIR)/check/spef.rpt: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
	$(call views_check,$@,python3 flow/views_check_spef.py --design $(TOP) \
		--spef $(foreach corner,$(CORNERS),$(corner)=$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
		--scale $(foreach corner,$(CORNERS),$(corner)=$(VIEWS_CAPACITANCE_SCALE.$(corner))))

$(VIEWS_DIR)/check/usage.rpt: $(VIEWS_DIR)/cell_usage.rpt $(VIEWS_DIR)/$(TOP).v
	$(call views_check,$@,python3 flow/views_check_usage.py --report $< --netlist $(VIEWS_DIR)/$(TOP).v \
		--removed flow/library/removed_cells.txt)

# Each timing model read back, with its output arrivals in a wrapper of one
# instance held to the flat layout's
$(VIEWS_DIR)/check/model_%.rpt: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/check/flat_%.txt \
		$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_func.sdc
	CHECK_CORNER=$* CHECK_WORK=$(VIEWS_DIR)/work CHECK_TOLERANCE=$(VIEWS_TOLERANCE) \
		CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v CHECK_TECH_LEF=$(PNR_TECH_LEF) CHECK_ABSTRACT=$(VIEWS_DIR)/$(TOP).lef \
		CHECK_LIBERTY=$< CHECK_FLAT=$(VIEWS_DIR)/check/flat_$*.txt CHECK_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/views_check_model.tcl > $@.log 2>&1 \
		|| { grep -E '^FAIL|Error' $@.log | head -n 20; exit 1; }
	mv $@.log $@

# The netlist with each corner's parasitics and each mode's constraints, in
# the timer alone; the stem is CORNER.MODE
$(VIEWS_DIR)/check/netlist_%.rpt: $(VIEWS) $(VIEWS_PINS) $(VIEWS_DESIGN)
	CHECK_CORNER=$(basename $*) CHECK_MODE=$(patsubst .%,%,$(suffix $*)) \
		CHECK_PERIODS='$(if $(filter .func,$(suffix $*)),$(or $(VIEWS_PERIODS),unread),$(if $(filter .func_%,$(suffix $*)),$(or $(call views_periods,$(VIEWS_DESIGN_$(patsubst .func_%,%,$(suffix $*)))),unread)))' \
		CHECK_LIBS='$(call views_libs,$(basename $*))' CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v \
		CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$(basename $*).spef CHECK_SDC=$(VIEWS_DIR)/$(TOP)$(subst .,_,$(suffix $*)).sdc \
		CHECK_REFERENCE=$(VIEWS_PINS) \
		sta -no_init -no_splash -exit flow/views_check_netlist.tcl > $@.log 2>&1 \
		|| { grep -E '^FAIL|Error' $@.log | head -n 20; exit 1; }
	mv $@.log $@

$(VIEWS_DIR)/passed: $(VIEWS) $(VIEWS_FLAT) $(VIEWS_CHECKS)
	for view in $(VIEWS); do test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	grep -h -E '^(gds|abstract|feed|supplies|spef|usage|liberty|netlist)' $(VIEWS_CHECKS) | grep -v ': pass$$' \
		| tee $(VIEWS_DIR)/check/summary.rpt
	touch $@
