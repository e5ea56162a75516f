# Tool command lines of the side-by-side runs and of the ECO proof, included by
# checks/compare.mk

# The simulator builds on every core unless told otherwise. Four runs go side
# by side, so each one builds on a single thread.
SIM_FOUR_STATE_SHARED = $(if $(SIM_FOUR_STATE),$(SIM_FOUR_STATE) --build-threads 1)

# $(call prove_after_reset,RUN_DIR,NETLIST,STAGES_DIR,SOURCE_LIST,LIBERTY,BUDGET_S)
# The same proof as prove_equivalence, but from a core and transmit reset on
# and within the given budget. A netlist whose registers only a reset brings
# to the golden's values (the tied penalty floor's pipeline, say) needs the
# reset named, or the checker lets them power up anywhere. Exit 2 (no answer)
# is kept as the make result, so an undecided proof never passes.
define prove_after_reset
rm -rf $(1)/in $(1)/equivalence.log $(1)/report.json
mkdir -p $(1)/in
cp $(2) $(1)/in/netlist.v
cp -r $(3) $(1)/in/stages
cp $(5) $(1)/in/
$(SYNTHESIS) ref --top grundy_xpic $(addprefix --lib ,$(5)) \
	--findings $(1)/in/reference.findings -o $(1)/in/reference.v $$(cat $(4)) > $(1)/reference.log 2>&1 \
	|| { tail -n 20 $(1)/reference.log; exit 1; }
golden_x=free; \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/reference.findings; then golden_x=dont_care; fi; \
sed -e 's/@THREADS@/$(THREADS)/' -e "s/@GOLDEN_X@/$$golden_x/" -e 's/@BUDGET@/$(6)/' \
	-e "s|@LIBERTY@|$(call quoted_list,$(addprefix in/,$(notdir $(5))))|" tools/equivalence_reset.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && { status=0; $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || status=$$?; \
	grep -E 'diagnosis|Verdict' equivalence.log | cut -c 1-400; exit $$status; }
endef
