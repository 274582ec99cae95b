# Parowan-FSYNC build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth equiv equiv-final ci ci-bench ci-early signoff FORCE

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
# Each step runs in its own make call, in this order, and CI goes on past a failed check so that
# one run reports them all. A failed build step stops the run, since the steps after it need its
# results. check-floorplan and check-regfile-share together make up check-targets.
CI_STEPS = ci-bench check-units synth final ci-early check-floorplan check-flow check-regfile-share \
  check-fourstate check-clock-tree equiv-final
CI_BUILD_STEPS = synth final

ci:
	@failed=""; skipped=""; stop=""; ci_start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  if [ -n "$$stop" ]; then skipped="$$skipped $$step"; continue; fi; \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step CLOCK_TREE_STAGE=cts; then result=pass; \
	  else result=FAIL; failed="$$failed $$step"; fi; \
	  echo "ci: $$step $$result after $$(( $$(date +%s) - start )) s"; \
	  case " $(CI_BUILD_STEPS) " in *" $$step "*) [ $$result = pass ] || stop=1;; esac; \
	done; \
	echo "ci: $$(( $$(date +%s) - ci_start )) s in all"; \
	[ -z "$$skipped" ] || echo "ci: not run after a failed build step:$$skipped"; \
	if [ -n "$$failed$$skipped" ]; then echo "ci: FAIL in$$failed$$skipped"; exit 1; fi; \
	echo "ci: PASS"

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci-bench

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/$(DESIGN_TOP).def --out build/signoff-ci-early

# Sign-off
# The whole run judges the final layout, then the project's own checks run on the same layout.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
signoff: synth final
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_STAGE=final CLOCK_TREE_STAGE=final || status=1; \
	exit $$status

FORCE:

# Own checks
# The clock tree is measured on the tree stage once it exists. Set SCAN_STAGE or CLOCK_TREE_STAGE
# to judge another stage.
.PHONY: own-checks check-scan check-fourstate check-clock-tree check-targets check-regfile-share check-flow
CHECKS_DIR = build/checks
OWN_CHECKS = check-scan check-fourstate check-clock-tree check-targets check-sram-hold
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

# SRAM input hold margins at the fast corner, on the final layout and the last ECO round's extraction
SRAM_HOLD_SPEF ?= $(FLOW_DIR)/eco_2/$(DESIGN_NAME).spef

.PHONY: check-sram-hold
check-sram-hold:
	@mkdir -p $(CHECKS_DIR)/sram_hold
	@SRAM_HOLD_DB=$(FLOW_DIR)/final/$(DESIGN_NAME).odb SRAM_HOLD_SPEF=$(SRAM_HOLD_SPEF) \
	  SRAM_HOLD_REPORT=$(CHECKS_DIR)/sram_hold/report.txt timeout 900 $(PNR) -threads 4 \
	  checks/sram_hold.tcl > $(CHECKS_DIR)/sram_hold/fast.log 2>&1; \
	  grep '^sram hold:' $(CHECKS_DIR)/sram_hold/fast.log; \
	  grep -q '^sram hold: pass' $(CHECKS_DIR)/sram_hold/fast.log

# Routed results
# The ECO stage's log is read wherever the flow has that stage. Corner names follow the slow and
# fast libraries of the flow.
FLOW_SLOW_CORNER = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(SLOW_LIB_FILES))))
FLOW_FAST_CORNER = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(FAST_LIB_FILES))))

check-flow:
	$(PYTHON) checks/flow_results.py --log route=$(FLOW_DIR)/route/route.log \
	  $(if $(wildcard flow/eco.tcl),--log eco=$(FLOW_DIR)/eco_2/eco.log) \
	  --log final=$(FLOW_DIR)/final/final.log --def $(FLOW_DIR)/final/$(DESIGN_NAME).def \
	  --pending signoff/pending --design $(DESIGN_TOP) \
	  --corner slow=$(FLOW_SLOW_CORNER) --corner fast=$(FLOW_FAST_CORNER)

# Unit checks
# The estimator's unit bench against the model, the model's Gauss-Newton step against floating
# point, and the delay refinement checks.
.PHONY: check-units
check-units:
	bash tests/unit/estimator/run_bench.sh
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) tests/unit/estimator/gauss_newton_check.py
	$(MAKE) --no-print-directory check-refinement

# Delay refinement
# The checks run on the fixed-point model alone. The delay-refinement check at 0.2 sample is on the
# pending list and is not run here.
.PHONY: check-refinement
check-refinement:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) tests/unit/estimator/refinement_checks.py
