# Parowan-FSYNC build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth equiv ci ci-bench ci-early signoff FORCE

DESIGN_TOP = fsync
DESIGN_JSON = design.json
SIGNOFF_CONFIG = signoff/fsync.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

all: synth

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk

# Synthesis
# The netlist is redone only when the hash of its inputs changes, because build/ outlives the
# checkout and file times say nothing about it.
synth: $(SYNTH_NETLIST) $(SYNTH_UNITS)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.rpt
	@cat $(SYNTH_UNITS)

$(SYNTH_DIR)/inputs.sha256: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@test -n "$(RTL_FILES)" || { echo "synthesis: $(DESIGN_JSON) names no RTL files"; exit 1; }
	@{ sha256sum $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SETTINGS); echo "$(SYNTH_VERSION)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "synthesis: inputs unchanged"; \
	  else mv $@.new $@; echo "synthesis: inputs changed"; fi

# Placement starts from the synthesized netlist
$(FLOW_DIR)/floorplan/inputs.sha: | $(SYNTH_NETLIST)

# Equivalence of the synthesized netlist
equiv: $(SYNTH_DIR)/equiv/report.json

# Continuous integration
ci: ci-bench synth equiv place ci-early check-floorplan

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci-bench

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/$(DESIGN_TOP).def --out build/signoff-ci-early

# Sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff-full

FORCE:

# Own checks
# The clock tree is measured on the tree stage once it exists. Set SCAN_STAGE or CLOCK_TREE_STAGE
# to judge another stage.
.PHONY: own-checks check-scan check-fourstate check-clock-tree check-targets check-regfile-share
CHECKS_DIR = build/checks
OWN_CHECKS = check-scan check-fourstate check-clock-tree check-targets
SCAN_STAGE ?= place
CLOCK_TREE_STAGE ?= $(if $(wildcard $(FLOW_DIR)/cts/$(DESIGN_NAME).def),cts,place)

own-checks:
	@failed=""; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL in$$failed"; exit 1; fi; \
	echo "own checks: PASS"

check-scan:
	$(PYTHON) checks/scan_shift.py --def $(FLOW_DIR)/$(SCAN_STAGE)/$(DESIGN_NAME).def \
	  --stage-log $(FLOW_DIR)/$(SCAN_STAGE)/$(SCAN_STAGE).log --work $(CHECKS_DIR)/scan --threads 4

check-fourstate:
	tools/fourstate.sh

check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@failed=0; for corner in slow fast; do \
	  log=$(CHECKS_DIR)/clock_tree/$$corner.log; \
	  CLOCK_TREE_CORNER=$$corner CLOCK_TREE_DEF=$(FLOW_DIR)/$(CLOCK_TREE_STAGE)/$(DESIGN_NAME).def \
	    CLOCK_TREE_REPORTS=$(CHECKS_DIR)/clock_tree timeout 900 openroad -no_init -no_splash -exit \
	    checks/clock_tree.tcl > $$log 2>&1 || failed=1; \
	  grep '^clock tree:' $$log; \
	  grep -q "^clock tree: $$corner corner pass" $$log || failed=1; done; \
	exit $$failed

check-targets: check-floorplan check-regfile-share

check-regfile-share:
	$(PYTHON) checks/regfile_share.py --log $(FLOW_DIR)/place/place.log
