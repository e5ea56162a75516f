# Equivalence runs of the ECO checks, included by eco/checks.mk

# $(call scope_points,RUN_DIR,OLD_NETLIST,NEW_NETLIST,LIBERTY)
# One sweep over every compare point with the registers paired by name, so
# that the report lists all points that differ instead of the first one. The
# sweep ends with exit 1 or 2 whenever a point differs, so the exit code is
# only kept; the caller judges the report.
define scope_points
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/old.v
cp $(3) $(1)/in/new.v
cp $(4) $(1)/in/
printf '%s\n' "input_paths: ['in/old.v', 'in/new.v']" \
	"verilog_design1_top: 'grundy_xpic'" "verilog_design2_top: 'grundy_xpic'" \
	"liberty_files: [$(call quoted_list,$(addprefix in/,$(notdir $(4))))]" \
	"registers: paired" "search: points" "clock: ['core_clk', 'tx_clk']" "control_rule: off" \
	"constants: {scan_en: 0}" "threads: $(THREADS)" "max_reported_differences: 100000" \
	"budget_wall_s: 1800" "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(1)/job.yaml
cd $$(realpath $(1)) && { status=0; $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || status=$$?; echo $$status > exit_code; }
test -s $(1)/report.json || { tail -n 20 $(1)/equivalence.log; echo "SCOPE ERROR: the sweep wrote no report"; exit 2; }
grep -E 'Verdict' $(1)/equivalence.log | tail -n 1
endef

# $(call prove_netlists,RUN_DIR,GOLDEN_NETLIST,NETLIST,LIBERTY,SCAN_OUTPUTS)
# A netlist against another, the registers free as in the project's other
# proofs (the layout's spare flops have no partner), with the scan outputs
# taken off both and the scan enable held low. Only exit 0 passes.
define prove_netlists
rm -rf $(1) && mkdir -p $(1)/in
python3 tools/drop_outputs.py $(2) $(1)/in/golden.v grundy_xpic $(5)
python3 tools/drop_outputs.py $(3) $(1)/in/netlist.v grundy_xpic $(5)
cp $(4) $(1)/in/
printf '%s\n' "input_paths: ['in/golden.v', 'in/netlist.v']" \
	"verilog_design1_top: 'grundy_xpic'" "verilog_design2_top: 'grundy_xpic'" \
	"liberty_files: [$(call quoted_list,$(addprefix in/,$(notdir $(4))))]" \
	"mode: replace" "clock: ['core_clk', 'tx_clk']" "control_rule: off" \
	"constants: {scan_en: 0}" "threads: $(THREADS)" \
	"budget_wall_s: 1800" "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -n 30 equivalence.log; exit 1; }
grep -E 'Verdict' $(1)/equivalence.log | tail -n 1
endef
