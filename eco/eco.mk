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

