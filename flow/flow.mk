# Layout flow through placement; the top Makefile includes this after tools/tools.mk

ROUTER ?= openroad
OPENROAD ?= openroad
THREADS ?= 4
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIB_DIR ?= build/lib
NETLIST ?= build/synth/grundy_xpic.v

PNR_DIR ?= build/pnr
FUNC_SDC ?= constraints/func.sdc
PNR_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PNR_TECH_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
PNR_CELL_LEFS ?= $(LIB_DIR)/sg13g2_stdcell.lef
PNR_MACRO_LEFS ?= $(foreach sram,$(PNR_SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
PNR_SLOW_LIBS ?= $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(PNR_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
PNR_RC_FILE ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

PNR_ENV = PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) TECH_LEF=$(PNR_TECH_LEF) \
	CELL_LEFS='$(PNR_CELL_LEFS)' MACRO_LEFS='$(PNR_MACRO_LEFS)' SLOW_LIBS='$(PNR_SLOW_LIBS)' \
	RC_FILE=$(PNR_RC_FILE)

# $(call pnr_stage,STAGE)
pnr_stage = mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports && \
	$(PNR_ENV) $(ROUTER) -exit -no_init -threads $(THREADS) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	|| { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }

.PHONY: floorplan pdn place check-place place-picture

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/1_floorplan.odb: flow/1_floorplan.tcl flow/scan_swap.tcl flow/settings.tcl $(NETLIST) $(FUNC_SDC) \
		$(PNR_CELL_LEFS) $(PNR_SLOW_LIBS)
	$(call pnr_stage,1_floorplan)

$(PNR_DIR)/2_pdn.odb: flow/2_pdn.tcl flow/settings.tcl $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,2_pdn)

$(PNR_DIR)/3_place.odb: flow/3_place.tcl flow/scan_stitch.tcl flow/settings.tcl $(PNR_DIR)/2_pdn.odb
	$(call pnr_stage,3_place)

# Picture of the placed layout
PLACE_PICTURE ?= doc/placement.png

place-picture: $(PLACE_PICTURE)

$(PLACE_PICTURE): flow/picture.tcl $(PNR_DIR)/3_place.odb
	$(PNR_ENV) DEF=$(PNR_DIR)/3_place.def PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -threads $(THREADS) flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }

# Floorplan and scan targets held against the placed layout, and the check
# shown to fail on a copy with one bus pin moved
check-place: $(PNR_DIR)/3_place.odb
	python3 checks/placement_check.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/3_place.def \
		--settings flow/settings.tcl --lef $(PNR_CELL_LEFS) $(PNR_MACRO_LEFS) --self-test \
		> $(PNR_DIR)/reports/placement_check.rpt || { grep -E '^FAIL|passed' $(PNR_DIR)/reports/placement_check.rpt; exit 1; }
	grep -E 'passed|self test' $(PNR_DIR)/reports/placement_check.rpt
