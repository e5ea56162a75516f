# Layout flow, one target a stage; the top Makefile includes this after tools/tools.mk

ROUTER ?= openroad
OPENROAD ?= openroad
PYTHON_LAYOUT ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 4
ROUTE_THREADS ?= 8
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LIB_DIR ?= build/lib
NETLIST ?= build/synth/grundy_xpic.v

PNR_DIR ?= build/pnr
# Outline, pins and banks of the layout: four_lane or five_lane
LAYOUT ?= four_lane
FUNC_SDC ?= constraints/func.sdc
PNR_SDC_FILES ?= $(FUNC_SDC) constraints/interfaces.sdc
PNR_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PNR_TECH_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
PNR_CELL_LEFS ?= $(LIB_DIR)/sg13g2_stdcell.lef
PNR_MACRO_LEFS ?= $(foreach sram,$(PNR_SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
PNR_SLOW_LIBS ?= $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(PNR_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
PNR_FAST_LIBS ?= $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(PNR_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
PNR_RC_FILE ?= $(PLATFORM)/setRC.tcl
PNR_RCX_RULES ?= $(PLATFORM)/IHP_rcx_patterns.rules
PNR_GDS ?= $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(PNR_SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
PNR_LAYER_MAP ?= $(PLATFORM)/sg13g2.map
SIGNOFF_SPEF_DIR ?= build/signoff_timing/parasitics

PNR_VIEWS := $(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) $(PNR_SLOW_LIBS) $(PNR_FAST_LIBS)
PNR_ENV = LAYOUT=$(LAYOUT) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) TECH_LEF=$(PNR_TECH_LEF) \
	CELL_LEFS='$(PNR_CELL_LEFS)' MACRO_LEFS='$(PNR_MACRO_LEFS)' SLOW_LIBS='$(PNR_SLOW_LIBS)' \
	FAST_LIBS='$(PNR_FAST_LIBS)' RC_FILE=$(PNR_RC_FILE) RCX_RULES=$(PNR_RCX_RULES) \
	SIGNOFF_SPEF_DIR=$(SIGNOFF_SPEF_DIR) EXTRACTOR=$(OPENROAD)

# $(call pnr_stage,STAGE,THREADS)
pnr_stage = mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports && \
	$(PNR_ENV) $(ROUTER) -exit -no_init -threads $(2) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	|| { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }

# A stage reruns when the content of its inputs changes, never on a new date
# alone: its checksum file is rewritten only when the sum changes.
# $(call pnr_inputs,CHECKSUM_FILE,INPUT_FILES)
define pnr_inputs
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(ROUTER) $(THREADS) $(ROUTE_THREADS)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

PNR_COMMON := flow/settings.tcl flow/layout_$(LAYOUT).tcl flow/library/removed_cells.txt $(PNR_SDC_FILES) $(PNR_VIEWS)

.PHONY: floorplan pdn global-place spares place cts route recover finish eco gds check-place place-picture spares-picture layout-picture \
	cts-report feed-points pnr-inputs-changed

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
global-place: $(PNR_DIR)/3_1_global_place.odb
spares: $(PNR_DIR)/3_2_spares.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
recover: $(PNR_DIR)/5_3_recover.odb
finish: $(PNR_DIR)/6_final.odb
eco: $(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.gds
gds: $(PNR_DIR)/6_final.gds

pnr-inputs-changed:

all: gds

# The netlist and the restricted views are built first when the top Makefile
# knows how
$(PNR_DIR)/1_floorplan.sha256: pnr-inputs-changed | $(NETLIST) $(PNR_CELL_LEFS) $(PNR_SLOW_LIBS) $(PNR_FAST_LIBS)
	$(call pnr_inputs,$@,flow/1_floorplan.tcl flow/scan_swap.tcl checks/reference/release20_drop_in.json $(if $(filter five_lane,$(LAYOUT)),checks/reference/release40_drop_in.json) $(NETLIST) $(PNR_COMMON))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha256
	$(call pnr_stage,1_floorplan,$(THREADS))

$(PNR_DIR)/2_pdn.sha256: $(PNR_DIR)/1_floorplan.odb pnr-inputs-changed
	$(call pnr_inputs,$@,flow/2_pdn.tcl $< $(PNR_COMMON))

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.sha256
	$(call pnr_stage,2_pdn,$(THREADS))

$(PNR_DIR)/3_1_global_place.sha256: $(PNR_DIR)/2_pdn.odb pnr-inputs-changed
	$(call pnr_inputs,$@,flow/3_global_place.tcl $< $(PNR_COMMON))

$(PNR_DIR)/3_1_global_place.odb: $(PNR_DIR)/3_1_global_place.sha256
	$(call pnr_stage,3_global_place,$(THREADS))

# Spare groups, placed after global placement so that the spare flops join
# the chains by location and legalization works round the groups
$(PNR_DIR)/3_2_spares.sha256: $(PNR_DIR)/3_1_global_place.odb pnr-inputs-changed
	$(call pnr_inputs,$@,flow/3_spares.tcl flow/spare_plan.py $< $(PNR_COMMON))

$(PNR_DIR)/3_2_spares.odb: $(PNR_DIR)/3_2_spares.sha256
	$(call pnr_stage,3_spares,$(THREADS))

$(PNR_DIR)/3_place.sha256: $(PNR_DIR)/3_2_spares.odb pnr-inputs-changed
	$(call pnr_inputs,$@,flow/3_place.tcl flow/scan_stitch.tcl $< $(PNR_COMMON))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.sha256
	$(call pnr_stage,3_place,$(THREADS))

$(PNR_DIR)/4_cts.sha256: $(PNR_DIR)/3_place.odb pnr-inputs-changed
	$(call pnr_inputs,$@,flow/4_cts.tcl $< $(PNR_COMMON))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.sha256
	$(call pnr_stage,4_cts,$(THREADS))

$(PNR_DIR)/5_route.sha256: $(PNR_DIR)/4_cts.odb pnr-inputs-changed
	$(call pnr_inputs,$@,flow/5_route.tcl flow/spare_keepout.tcl $< $(PNR_COMMON))

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sha256
	$(call pnr_stage,5_route,$(ROUTE_THREADS))

# Power recovery on the routed block, with sign-off's view of its parasitics
$(PNR_DIR)/5_3_recover.sha256: $(PNR_DIR)/5_route.odb pnr-inputs-changed
	$(call pnr_inputs,$@,flow/5_3_recover.tcl flow/extract.tcl flow/spare_keepout.tcl $< $(PNR_RCX_RULES) $(PNR_COMMON))

$(PNR_DIR)/5_3_recover.odb: $(PNR_DIR)/5_3_recover.sha256
	$(call pnr_stage,5_3_recover,$(ROUTE_THREADS))

$(PNR_DIR)/6_final.sha256: $(PNR_DIR)/5_3_recover.odb pnr-inputs-changed
	$(call pnr_inputs,$@,flow/6_finish.tcl flow/extract.tcl $< $(PNR_RCX_RULES) $(PNR_COMMON))

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.sha256
	$(call pnr_stage,6_finish,$(THREADS))

# The hand-off is 6_final. When sign-off timing on it fails, the ECO round
# repairs it with sign-off's parasitics into 7_eco, which then takes its place.
$(PNR_DIR)/7_eco.sha256: $(PNR_DIR)/6_final.odb pnr-inputs-changed
	$(call pnr_inputs,$@,flow/7_eco.tcl $< $(wildcard $(SIGNOFF_SPEF_DIR)/*.spef) $(PNR_COMMON))

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/7_eco.sha256
	$(call pnr_stage,7_eco,$(ROUTE_THREADS))

# GDS from the kit's cell and SRAM layouts
$(PNR_DIR)/%.gds: flow/gds_merge.py $(PNR_DIR)/%.odb $(PNR_GDS) $(PNR_LAYER_MAP)
	$(PYTHON_LAYOUT) flow/gds_merge.py --def $(PNR_DIR)/$*.def --map $(PNR_LAYER_MAP) \
		--lef $(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) --gds $(PNR_GDS) --output $@ \
		> $(PNR_DIR)/logs/$*_gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/$*_gds.log; exit 1; }
	tail -n 1 $(PNR_DIR)/logs/$*_gds.log

# Feed points for the IR check, where the chip's TopMetal2 mesh crosses the
# block's straps, as a table for the sign-off configuration
feed-points: $(PNR_DIR)/6_final.odb
	python3 flow/feed_points.py --def $(PNR_DIR)/6_final.def

# Clock report on the routed block: insertion delay, skew, SRAM clock advance
# and SRAM hold at both corners, from the final extraction
cts-report: $(PNR_DIR)/6_final.odb
	python3 checks/clock_report.py --tool "$(OPENROAD)" --threads $(THREADS) --design $(PNR_DIR)/6_final.def \
		--lef $(PNR_TECH_LEF) $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) --sdc $(FUNC_SDC) --clocks core_clk tx_clk \
		--corners slow fast $(foreach lib,$(PNR_SLOW_LIBS),--liberty slow=$(lib)) \
		$(foreach lib,$(PNR_FAST_LIBS),--liberty fast=$(lib)) \
		--spef slow=$(PNR_DIR)/6_final.spef --spef fast=$(PNR_DIR)/6_final.spef \
		--rc-script $(PNR_RC_FILE) --work $(PNR_DIR)/reports/clocks > $(PNR_DIR)/reports/6_final_clocks.rpt \
		|| { cat $(PNR_DIR)/reports/6_final_clocks.rpt; exit 1; }
	cat $(PNR_DIR)/reports/6_final_clocks.rpt

# Pictures of the placed and the routed layout
PLACE_PICTURE ?= doc/placement.png
SPARES_PICTURE ?= doc/spares.png
LAYOUT_PICTURE ?= doc/layout.png

place-picture: $(PLACE_PICTURE)

spares-picture: $(SPARES_PICTURE)

$(SPARES_PICTURE): flow/spare_picture.py $(PNR_DIR)/3_place.odb
	python3 flow/spare_picture.py --def $(PNR_DIR)/3_place.def --lef $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) --png $@

layout-picture: $(LAYOUT_PICTURE)

$(PLACE_PICTURE): flow/picture.tcl $(PNR_DIR)/3_place.odb
	$(PNR_ENV) DEF=$(PNR_DIR)/3_place.def PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -threads $(THREADS) flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }

# The hand-off stage's DEF (FINAL_DEF of the checks): 6_final, or 7_eco where
# the layout's flow ends with the timing ECO round
$(LAYOUT_PICTURE): flow/picture.tcl $(PNR_DIR)/6_final.odb
	$(PNR_ENV) DEF=$(FINAL_DEF) PNG=$@ WIRES=1 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -threads $(THREADS) flow/picture.tcl > $(PNR_DIR)/logs/layout_picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/layout_picture.log; exit 1; }

# Floorplan, grid, scan and spare targets held against the placed layout, and
# the check shown to fail on a copy with one bus pin moved, on a grid stage
# layout with its short row pieces taken out and on a placement without spares
check-place: $(PNR_DIR)/3_place.odb
	python3 checks/placement_check.py --floorplan $(PNR_DIR)/1_floorplan.def --grid $(PNR_DIR)/2_pdn.def \
		--placed $(PNR_DIR)/3_place.def \
		--settings flow/settings.tcl --layout flow/layout_$(LAYOUT).tcl --config $(CONFIG) \
		--lef $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) --self-test \
		> $(PNR_DIR)/reports/placement_check.rpt || { grep -E '^FAIL|passed' $(PNR_DIR)/reports/placement_check.rpt; exit 1; }
	grep -E 'passed|self test' $(PNR_DIR)/reports/placement_check.rpt

# Power by group and unit on sign-off's workload activity, from the flow's own
# report and sign-off's instance table of the same layout (a sign-off run with
# the power check in SIGNOFF_POWER_DIR)
SIGNOFF_POWER_DIR ?= build/signoff
PNR_TYP_LIBS ?= $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(PNR_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

.PHONY: power-report class-timing correlation

power-report: $(PNR_DIR)/6_final.odb
	TYP_LIBS='$(PNR_TYP_LIBS)' POWER_ODB=$(PNR_DIR)/6_final.odb POWER_SPEF=$(PNR_DIR)/6_final_typ.spef \
		FUNC_SDC=$(FUNC_SDC) POWER_ACTIVITY=$(SIGNOFF_POWER_DIR)/activity/activity.tcl \
		POWER_OUT=$(PNR_DIR)/reports/6_final_power.tsv \
		$(ROUTER) -exit -no_init -threads $(THREADS) flow/power_report.tcl > $(PNR_DIR)/logs/6_final_power.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/6_final_power.log; exit 1; }
	python3 checks/power_groups.py --signoff $(SIGNOFF_POWER_DIR)/power/instances.tsv \
		--flow $(PNR_DIR)/reports/6_final_power.tsv --report $(SIGNOFF_POWER_DIR)/report.json \
		--csv $(PNR_DIR)/reports/6_final_power_groups.csv | tee $(PNR_DIR)/reports/6_final_power_groups.rpt

# Worst setup slack by class of endpoint: CLASS_STAGE=place on the placement,
# otherwise on the routed block with the flow's corner parasitics
CLASS_STAGE ?= route

class-timing:
	$(PNR_ENV) CLASS_STAGE=$(CLASS_STAGE) \
		CLASS_ODB=$(if $(filter place,$(CLASS_STAGE)),$(PNR_DIR)/3_place.odb,$(PNR_DIR)/6_final.odb) \
		CLASS_SPEF_SLOW=$(PNR_DIR)/6_final_slow.spef CLASS_SPEF_FAST=$(PNR_DIR)/6_final_fast.spef \
		$(ROUTER) -exit -no_init -threads $(THREADS) flow/class_timing.tcl > $(PNR_DIR)/logs/class_timing_$(CLASS_STAGE).log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/class_timing_$(CLASS_STAGE).log; exit 1; }
	grep '^class' $(PNR_DIR)/logs/class_timing_$(CLASS_STAGE).log | tee $(PNR_DIR)/reports/class_timing_$(CLASS_STAGE).rpt

# The flow's routed timing against sign-off's parasitics of the same layout
# (a sign-off run with the parasitics check in SIGNOFF_POWER_DIR): the worst
# endpoints must agree within 50 ps
correlation: $(PNR_DIR)/6_final.odb
	$(PNR_ENV) SLACK_ODB=$(PNR_DIR)/6_final.odb SLACK_SPEF_SLOW=$(PNR_DIR)/6_final_slow.spef \
		SLACK_SPEF_FAST=$(PNR_DIR)/6_final_fast.spef SLACK_OUT=$(PNR_DIR)/reports/slacks_flow.tsv \
		$(ROUTER) -exit -no_init -threads $(THREADS) flow/endpoint_slacks.tcl > $(PNR_DIR)/logs/slacks_flow.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/slacks_flow.log; exit 1; }
	$(PNR_ENV) SLACK_ODB=$(PNR_DIR)/6_final.odb SLACK_SPEF_SLOW=$(SIGNOFF_POWER_DIR)/parasitics/slow_1p08V_125C.spef \
		SLACK_SPEF_FAST=$(SIGNOFF_POWER_DIR)/parasitics/fast_1p32V_m40C.spef SLACK_OUT=$(PNR_DIR)/reports/slacks_signoff.tsv \
		$(ROUTER) -exit -no_init -threads $(THREADS) flow/endpoint_slacks.tcl > $(PNR_DIR)/logs/slacks_signoff.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/slacks_signoff.log; exit 1; }
	python3 checks/slack_compare.py sign-off=$(PNR_DIR)/reports/slacks_signoff.tsv flow=$(PNR_DIR)/reports/slacks_flow.tsv \
		--bound 0.05 | tee $(PNR_DIR)/reports/correlation.rpt
