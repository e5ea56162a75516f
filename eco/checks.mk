# Checks of release 4.1's ECO against release 4.0's routed five-lane block,
# included by eco/eco.mk

include tools/eco.mk

ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_SCOPE_DIR ?= $(ECO_DIR)/scope
ECO_FIVE_LANE_PNR := build/5lane/pnr

# Scope of the netlist change
# Release 4.0's routed netlist against the ECO's, register by register. A
# point that differs must be one that the request nets of lanes 0, 2, 3 and 4
# or the two mask nets reach (release 4.0's names), or else differ only in
# states that the start-up counter never reaches. The second sweep holds the
# counter to its states from reset (0 to 259 while it runs, 0 after), and the
# third also leaves out steps 10 to 13, so nothing may differ there.
ECO_REQUEST_NETS := 0=_2077_ 2=gen_lane[2].u_mac_lane._0934_ 3=gen_lane[3].u_mac_lane._2118_ \
	4=gen_lane[4].u_mac_lane._0858_
ECO_MASK_NETS := _2073_ _2110_
ECO_STARTUP := --flag u_slot_control.startup --count u_slot_control.startup_count --last 259 --steps 10 13
SCOPE_OLD ?= $(ECO_START).v
SCOPE_NEW ?= $(ECO_PNR)/9_final.v

.PHONY: eco-scope

$(ECO_PNR)/9_final.v: $(ECO_PNR)/9_final.odb

eco-scope: $(SCOPE_NEW)
	rm -f $(ECO_SCOPE_DIR)/scope.rpt
	$(call scope_points,$(ECO_SCOPE_DIR)/points,$(SCOPE_OLD),$(SCOPE_NEW),$(EQUIV_LIBS))
	python3 eco/scope_proof.py hold --old $(SCOPE_OLD) --new $(SCOPE_NEW) $(ECO_STARTUP) --output $(ECO_SCOPE_DIR)/held
	$(call scope_points,$(ECO_SCOPE_DIR)/reachable,$(ECO_SCOPE_DIR)/held/reachable_old.v,$(ECO_SCOPE_DIR)/held/reachable_new.v,$(EQUIV_LIBS))
	$(call scope_points,$(ECO_SCOPE_DIR)/outside,$(ECO_SCOPE_DIR)/held/outside_old.v,$(ECO_SCOPE_DIR)/held/outside_new.v,$(EQUIV_LIBS))
	python3 eco/scope_proof.py report --old $(SCOPE_OLD) --new $(SCOPE_NEW) $(ECO_STARTUP) \
		--points $(ECO_SCOPE_DIR)/points/report.json --reachable $(ECO_SCOPE_DIR)/reachable/report.json \
		--outside $(ECO_SCOPE_DIR)/outside/report.json --lef $(CHECK_KIT_LEFS) --liberty $(EQUIV_LIBS) \
		--request-nets $(foreach net,$(ECO_REQUEST_NETS),'$(net)') --mask-nets $(foreach net,$(ECO_MASK_NETS),'$(net)') \
		--output $(ECO_SCOPE_DIR)/scope.rpt

# Masks
# A metal-only fix may change metal and via masks alone. The ECO routes on
# Metal2 and Metal3, so Via3 and everything above must stay as release 4.0
# has them, as the sign-off configuration's frozen layers say.
ECO_MASKS_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO_MASKS_FROZEN := Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO_MASKS_OLD ?= $(ECO_START).gds
ECO_MASKS_NEW ?= $(ECO_PNR)/9_final.gds

.PHONY: eco-masks

eco-masks: $(ECO_MASKS_NEW)
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_LAYOUT) checks/mask_diff.py --old $(ECO_MASKS_OLD) --new $(ECO_MASKS_NEW) --allowed $(ECO_MASKS_ALLOWED) \
		--frozen $(ECO_MASKS_FROZEN) > $(ECO_CHECKS_DIR)/masks.rpt \
		|| { grep -E '^mask diff|^FAIL|^FROZEN|^MASK' $(ECO_CHECKS_DIR)/masks.rpt; exit 1; }
	grep -E ' differs |^FROZEN|^MASKS' $(ECO_CHECKS_DIR)/masks.rpt

# Pictures of the used spares with their new wires, and of the whole block
.PHONY: eco-picture eco-layout-picture

eco-picture: $(ECO_PNR)/9_final.odb
	{ cat $(ECO_PNR)/9_1_changed_nets.txt; cut -d ' ' -f 1 $(ECO_PNR)/9_1_branch.txt | sort -u; } > $(ECO_PNR)/picture_nets.txt
	$(PYTHON_LAYOUT) flow/eco_picture.py --def $(ECO_PNR)/9_final.def --lef $(ECO_LEFS) --map $(PNR_LAYER_MAP) \
		--nets $(ECO_PNR)/picture_nets.txt --instances $(ECO_PNR)/9_1_used_spares.txt \
		--title "Release 4.1 ECO: used spares and their nets" --png doc/release41_spares.png

eco-layout-picture: $(ECO_PNR)/9_final.odb
	$(ECO_ENV) DEF=$(ECO_PNR)/9_final.def PNG=doc/release41_layout.png WIRES=1 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -threads $(THREADS) flow/picture.tcl > $(ECO_PNR)/logs/layout_picture.log 2>&1 \
		|| { tail -n 20 $(ECO_PNR)/logs/layout_picture.log; exit 1; }

# The project's checks on the ECO's layout, with the five-lane settings and
# release 4.0's scan chains, and the four-state reset check on the patched
# RTL and its netlist. The reset check is called here, not through
# check-reset, whose netlist rule would synthesize into release 4.0's folder.
ECO_CHECK_TARGETS := check-cells check-hold check-clocks check-utilization check-scan check-spares check-spare-access

.PHONY: eco-checks eco-views

eco-checks: $(ECO_PNR)/9_final.odb $(ECO_NETLIST)
	$(MAKE) --no-print-directory $(ECO_CHECK_TARGETS) $(FIVE_LANE) CHECKS_DIR=$(ECO_CHECKS_DIR) \
		FINAL_DEF=$(ECO_PNR)/9_final.def SPARE_ACCESS_DESIGN=$(ECO_PNR)/9_final.odb \
		SCAN_CHAINS=$(ECO_FIVE_LANE_PNR)/scan_chains.txt \
		UTILIZATION_STAGES="floorplan=$(ECO_FIVE_LANE_PNR)/1_floorplan.def start=$(ECO_START).def final=$(ECO_PNR)/9_final.def"
	$(need_simulator)
	python3 checks/reset_check.py --rtl $(ECO_RTL) $(addprefix --define ,$(ECO_DEFINES)) --netlist $(ECO_NETLIST) \
		--models $(CHECK_MODELS) --simulator '$(SIM_FOUR_STATE)' --work $(ECO_CHECKS_DIR)/reset \
		| tee $(ECO_CHECKS_DIR)/reset_check.rpt

# Hand-off views of the ECO's layout, clocked as the patched copy's design
# file says, with the GDS view held to the ECO's sign-off configuration. The
# views' make takes the layout as it is, because with the five-lane settings
# release 4.0's database has two rules that call each other.
ECO_DESIGN := $(ECO_SRC)/design_5lane.json

eco-views: $(ECO_PNR)/9_final.gds | $(ECO_SRC)/applied
	$(MAKE) --no-print-directory views $(FIVE_LANE) -o $(ECO_PNR)/9_final.odb -o $(ECO_PNR)/9_final.gds \
		VIEWS_DIR=$(ECO_DIR)/views VIEWS_LAYOUT=$(ECO_PNR)/9_final VIEWS_STAGE=9_final \
		VIEWS_SIGNOFF=signoff/$(TOP)_5lane_eco1.toml VIEWS_DESIGN=$(ECO_DESIGN)
