# Tools of the flow, their versions and their command lines

# Every run is pinned to this many threads so that results repeat
THREADS := 4

SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy
ROUTER := laypnr

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1 | head -n 1; $(EQUIVALENCE) --version 2>&1 | head -n 1)

# Four-state simulation, {top} and {filelist} filled in by the caller. One
# thread keeps the event order, and so every run, the same.
SIM_FOUR_STATE := $(SIMULATOR) sim -f {filelist} --top {top} --seed 1 --threads 1 --timescale 1ns/1ps -nospecify

# $(call synthesize,OUTPUT_DIR,SOURCE_LIST,LANES,DEFINES,SDC)
synthesize = $(SYNTHESIS) tools/synth.tcl out=$(1) sources=$(2) lanes=$(3) threads=$(THREADS) \
	$(if $(4),defines=$(subst $(space),$(comma),$(strip $(4)))) $(if $(5),sdc=$(5))

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# $(call prove_equivalence,RUN_DIR,NETLIST,STAGES_DIR,SOURCE_LIST,LANES,LIBERTY,SCAN_OUTPUTS,DEFINES)
# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real run folder with every input copied one folder below. Where the
# reference holds an x (a read past the end of an array, say), any value of the
# netlist passes there, as golden_x: free would ask for one value that fits all.
# Scan outputs, which the RTL ties low and the stitched chains drive, are taken
# off the reference and off a copy of the netlist.
define prove_equivalence
rm -rf $(1)/in $(1)/equivalence.log $(1)/report.json
mkdir -p $(1)/in
$(if $(7),python3 tools/drop_outputs.py $(2) $(1)/in/netlist.v grundy_xpic $(7),cp $(2) $(1)/in/netlist.v)
cp -r $(3) $(1)/in/stages
cp $(6) $(1)/in/
$(SYNTHESIS) ref --top grundy_xpic $(if $(5),-G LANES=$(5)) $(addprefix -D ,$(8)) $(addprefix --lib ,$(6)) $(addprefix --remove-port ,$(7)) \
	--findings $(1)/in/reference.findings -o $(1)/in/reference.v $$(cat $(4)) > $(1)/reference.log 2>&1 \
	|| { tail -n 20 $(1)/reference.log; exit 1; }
golden_x=free; \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/reference.findings; then golden_x=dont_care; fi; \
sed -e 's/@THREADS@/$(THREADS)/' -e "s/@GOLDEN_X@/$$golden_x/" \
	-e "s|@LIBERTY@|$(call quoted_list,$(addprefix in/,$(notdir $(6))))|" tools/equivalence.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	|| { tail -n 30 equivalence.log; exit 1; }
tail -n 5 $(1)/equivalence.log
endef
