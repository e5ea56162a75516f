# Release 2.1 testbench on the patched copy under build/eco2/src

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_CASES := $(ECO_SRC)/tests/cases

.PHONY: eco-bench eco-cases eco-cases-patch eco-cases-check

# Every run of the copy's run list, on the patched RTL and bench. The last
# line adds up the runs' own times, which sign-off holds to 40 s.
ECO_BENCH_MAKE = $(MAKE) -f $(ECO_SRC)/tb/bench.mk SHELL=$(SHELL) BENCH_DIR=$(ECO_BENCH_DIR) \
	BENCH_RTL="$(ECO_RTL)" BENCH_TB=$(ECO_SRC)/tb/grundy_xpic_tb.sv

eco-bench: eco-cases-check
	$(ECO_BENCH_MAKE) bench-build
	start=$$(date +%s%N); \
	$(ECO_BENCH_MAKE) bench | tee $(ECO_BENCH_DIR)/runs.log; \
	echo "ECO: runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms of wall time"
	awk '/^bench .*: [0-9]+ ms, exit/ {runs++; total += $$3} \
		END {printf "ECO: %d runs, %d ms together\n", runs, total}' $(ECO_BENCH_DIR)/runs.log

# The patched case writer must give back every case in the copy, old and new
ECO_CASES_CHECK := $(ECO_DIR)/cases_check

eco-cases-check: $(ECO_SRC)/applied
	rm -rf $(ECO_CASES_CHECK)
	mkdir -p $(ECO_CASES_CHECK)/tests/cases
	cp -r $(ECO_SRC)/model $(ECO_CASES_CHECK)/
	cd $(ECO_CASES_CHECK) && python3 model/make_cases.py > make_cases.log
	diff -r -x checks $(ECO_CASES_CHECK)/tests/cases $(ECO_CASES) > $(ECO_CASES_CHECK)/cases.diff \
		|| { head -n 20 $(ECO_CASES_CHECK)/cases.diff; echo "ECO: the case writer does not give the copy's cases"; exit 1; }
	echo "ECO: $$(ls -d $(ECO_CASES)/*/info.txt | wc -l) cases regenerated unchanged"

# eco/cases.patch is written from two trees of the model and cases: a with
# the model patch, b with the case patch on top and every case written
# afresh. To change the writer itself, edit
# build/eco2/cases/b/model/make_cases.py after make eco-cases and rewrite the
# patch with make eco-cases-patch.
ECO_CASES_DIR := $(ECO_DIR)/cases
ECO_CHANGED_CASE := floor_same_stream

eco-cases:
	rm -rf $(ECO_CASES_DIR)
	mkdir -p $(ECO_CASES_DIR)/a
	cp -r --parents model tests/cases $(ECO_CASES_DIR)/a/
	find $(ECO_CASES_DIR)/a -name '__pycache__' -prune -exec rm -rf {} +
	patch -p1 -d $(ECO_CASES_DIR)/a --fuzz=0 -s < eco/model.patch
	cp -r $(ECO_CASES_DIR)/a $(ECO_CASES_DIR)/b
	if [ -f eco/cases.patch ]; then patch -p1 -d $(ECO_CASES_DIR)/b --fuzz=0 -s < eco/cases.patch; fi
	$(eco_cases_patch)

eco-cases-patch:
	test -d $(ECO_CASES_DIR)/a -a -d $(ECO_CASES_DIR)/b || { echo "ECO: run make eco-cases first"; exit 1; }
	$(eco_cases_patch)

# The writer runs on b without its new case folders, so a case that it no
# longer writes drops out of the patch. Of the release 2.0 cases only
# floor_same_stream may change, and its outputs must stay those of release
# 2.0.
define eco_cases_patch
	for folder in $(ECO_CASES_DIR)/b/tests/cases/*/; do \
		name=$$(basename $$folder); \
		[ -e $(ECO_CASES_DIR)/a/tests/cases/$$name ] || rm -rf $$folder; \
	done
	cd $(ECO_CASES_DIR)/b && python3 model/make_cases.py
	find $(ECO_CASES_DIR)/b -name '__pycache__' -prune -exec rm -rf {} +
	cd $(ECO_CASES_DIR) && if { diff -rq a/tests/cases b/tests/cases || true; } | grep '^Files' \
			| grep -v '^Files a/tests/cases/$(ECO_CHANGED_CASE)/'; then \
		echo "ECO: the case writer changes a release 2.0 case other than $(ECO_CHANGED_CASE)"; exit 1; fi
	cmp $(ECO_CASES_DIR)/a/tests/cases/$(ECO_CHANGED_CASE)/expected.hex $(ECO_CASES_DIR)/b/tests/cases/$(ECO_CHANGED_CASE)/expected.hex \
		|| { echo "ECO: $(ECO_CHANGED_CASE) no longer gives the outputs of release 2.0"; exit 1; }
	cd $(ECO_CASES_DIR) && { \
		LC_ALL=C diff -ruN a/model b/model || [ $$? -eq 1 ]; \
		LC_ALL=C diff -ruN a/tests/cases b/tests/cases || [ $$? -eq 1 ]; \
	} | awk '/^diff /{header = 2; print; next} header > 0 {sub(/\t.*/, ""); header--} {print}' > cases.patch
	mv $(ECO_CASES_DIR)/cases.patch eco/cases.patch
	echo "ECO: eco/cases.patch holds $$(grep -c '^diff ' eco/cases.patch) files"
endef
