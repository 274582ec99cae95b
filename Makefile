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
synth: $(SYNTH_NETLIST)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.rpt

# Cells by module, from a synthesis that keeps the hierarchy. The area report gives the flow's
# netlist by unit and class.
.PHONY: synth-units
synth-units: $(SYNTH_UNITS)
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
# Each step runs in its own make call, and CI goes on past a failed check so that one run reports
# them all. The testbench and unit steps need no build results, so they run beside synthesis and
# the flow, each into its own log, which is printed when it ends. The other steps run in this
# order, and a failed build step stops them, since the steps after it need its results.
# check-floorplan and check-regfile-share together make up check-targets.
CI_SIDE_STEPS = ci-bench check-units
CI_STEPS = synth final ci-early check-floorplan check-flow check-regfile-share check-fourstate \
  check-clock-tree check-spares check-outline equiv-final
CI_BUILD_STEPS = synth final

ci:
	@failed=""; skipped=""; stop=""; ci_start=$$(date +%s); mkdir -p build/ci; \
	for step in $(CI_SIDE_STEPS); do \
	  echo "ci: $$step started beside the build, log in build/ci/$$step.log"; \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > build/ci/$$step.result ) & \
	done; \
	for step in $(CI_STEPS); do \
	  if [ -n "$$stop" ]; then skipped="$$skipped $$step"; continue; fi; \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step CLOCK_TREE_STAGE=final; then result=pass; \
	  else result=FAIL; failed="$$failed $$step"; fi; \
	  echo "ci: $$step $$result after $$(( $$(date +%s) - start )) s"; \
	  case " $(CI_BUILD_STEPS) " in *" $$step "*) [ $$result = pass ] || stop=1;; esac; \
	done; \
	wait; \
	for step in $(CI_SIDE_STEPS); do \
	  echo "ci: $$step, from build/ci/$$step.log"; cat build/ci/$$step.log; \
	  if [ -f build/ci/$$step.result ]; then read result seconds < build/ci/$$step.result; \
	  else result=FAIL; seconds=0; fi; \
	  echo "ci: $$step $$result after $$seconds s"; \
	  [ $$result = pass ] || failed="$$failed $$step"; \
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
# to judge another stage. Stages from routing on are measured on their extraction and fail without
# one. The final stage only adds fill to the last engineering change round, so it takes that
# round's extraction.
.PHONY: own-checks check-spares check-scan check-fourstate check-clock-tree check-targets check-regfile-share check-flow
CHECKS_DIR = build/checks
OWN_CHECKS = check-scan check-fourstate check-clock-tree check-targets check-sram-hold \
  check-delay-refinement check-crossings check-picture check-spares check-outline
SCAN_STAGE ?= place
CLOCK_TREE_STAGE ?= $(if $(wildcard $(FLOW_DIR)/cts/$(FLOW_DB)),cts,place)
CLOCK_TREE_SPEF_final = $(FINAL_SPEF)
CLOCK_TREE_SPEF ?= $(if $(filter route eco eco_2 final,$(CLOCK_TREE_STAGE)),$(or \
  $(CLOCK_TREE_SPEF_$(CLOCK_TREE_STAGE)),$(FLOW_DIR)/$(CLOCK_TREE_STAGE)/$(DESIGN_NAME).spef))

# Final layout
# FINAL_DIR names the folder of the final layout that the checks judge, and FINAL_SPEF its
# extraction: the final stage with the last change round's extraction.
FINAL_DIR ?= $(FLOW_DIR)/final
FINAL_SPEF ?= $(FLOW_DIR)/eco_2/$(DESIGN_NAME).spef
stage_dir = $(if $(filter final,$(1)),$(FINAL_DIR),$(FLOW_DIR)/$(1))

own-checks:
	@failed=""; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL in$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# Pins of the final DEF in release 1.3's order on the same edges, with the clock pin near the
# southwest corner, against the order written from release 1.3's final DEF by the same script
.PHONY: check-outline
check-outline:
	$(PYTHON) checks/pin_order.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --reference checks/release_1.3_pins.txt \
	  --clock core_clk --clock-reach 450

# The committed layout picture must be drawn from the final DEF that the build gives
.PHONY: check-picture
check-picture:
	$(PYTHON) checks/picture_source.py --picture $(PICTURE) --def $(FINAL_DIR)/$(DESIGN_NAME).def

# Spare cells of the final layout against those placed
# Every cell placed with the spare prefix must reach the final DEF unchanged, tied and open, with
# its flops clocked and on a core_clk chain. SPARE_USED names the cells that a metal-only change
# has taken, one a line, which are counted but not held to the ties.
SPARE_USED ?=
SPARE_LIST = $(CHECKS_DIR)/spares/spares.csv

check-spares:
	$(PYTHON) checks/spare_cells.py --plan $(FLOW_DIR)/floorplan/plan.json \
	  --place $(FLOW_DIR)/place/$(DESIGN_NAME).def --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) $(if $(SPARE_USED),--used $(SPARE_USED)) --list $(SPARE_LIST)

check-scan:
	$(PYTHON) checks/scan_shift.py --def $(call stage_dir,$(SCAN_STAGE))/$(DESIGN_NAME).def \
	  --stage-log $(call stage_dir,$(SCAN_STAGE))/$(SCAN_STAGE).log --work $(CHECKS_DIR)/scan --threads 4

check-fourstate:
	tools/fourstate.sh

# Every run of the testbench in the four-state simulator
.PHONY: bench-sim
bench-sim:
	tools/bench_sim.sh $(DESIGN_JSON) build/bench-sim

# The clock tree check reads the stage's database in the placement tool. OpenROAD, which reads
# only the DEF, cannot match the extraction's names inside the register file's hierarchy and times
# those nets without their wires.
check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@failed=0; for corner in slow fast; do \
	  log=$(CHECKS_DIR)/clock_tree/$$corner.log; \
	  CLOCK_TREE_CORNER=$$corner CLOCK_TREE_STAGE=$(CLOCK_TREE_STAGE) \
	    CLOCK_TREE_DB=$(call stage_dir,$(CLOCK_TREE_STAGE))/$(FLOW_DB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) \
	    CLOCK_TREE_REPORTS=$(CHECKS_DIR)/clock_tree timeout 900 $(PNR_CHECK) \
	    checks/clock_tree.tcl > $$log 2>&1 || failed=1; \
	  grep '^clock tree:' $$log; \
	  grep -q "^clock tree: $$corner corner pass" $$log || failed=1; done; \
	exit $$failed

check-targets: check-floorplan check-regfile-share

# Register file share
# Every stage log from placement on gives the figures, and the last one, the final layout's, is
# judged. The engineering change rounds are read wherever the flow has them.
REGFILE_STAGES = place cts route $(if $(wildcard flow/eco.tcl),eco eco_2) final

check-regfile-share:
	$(PYTHON) checks/regfile_share.py $(foreach stage,$(REGFILE_STAGES),\
	  --log $(stage)=$(FLOW_DIR)/$(stage)/$(patsubst eco_2,eco,$(stage)).log)

# Nets across the Gram rows on the final routes
# The check reports where each net that crosses a Gram row passes it, through the gap or round an
# end, and fails only when the wiring cannot be read or followed.
.PHONY: check-crossings
check-crossings:
	$(PYTHON) checks/gram_crossings.py --routed --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	  --plan $(FLOW_DIR)/floorplan/plan.json --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# SRAM input hold margins at the fast corner, on the final layout and the last ECO round's extraction
SRAM_HOLD_SPEF ?= $(FINAL_SPEF)

.PHONY: check-sram-hold
check-sram-hold:
	@mkdir -p $(CHECKS_DIR)/sram_hold
	@SRAM_HOLD_DB=$(FINAL_DIR)/$(DESIGN_NAME).odb SRAM_HOLD_SPEF=$(SRAM_HOLD_SPEF) \
	  SRAM_HOLD_REPORT=$(CHECKS_DIR)/sram_hold/report.txt timeout 900 $(PNR_CHECK) \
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

# Area by unit and cell class
# The synthesized netlist at the scan flops' area, with the cells that each later stage adds
.PHONY: area-report
AREA_STAGES = place cts route final
area-report: $(SYNTH_NETLIST)
	@mkdir -p build/reports
	$(PYTHON) flow/area_report.py $(SYNTH_NETLIST) --liberty $(firstword $(SLOW_LIB_FILES)) --lef $(SC_LEF) \
	  --scan-map "$(SCAN_FLOP_MAP)" --spare-prefix $(SPARE_PREFIX) $(foreach stage,$(AREA_STAGES),$(if $(wildcard \
	  $(FLOW_DIR)/$(stage)/$(DESIGN_NAME).def),--stage $(stage)=$(FLOW_DIR)/$(stage)/$(DESIGN_NAME).def)) \
	  | tee build/reports/area.rpt

# Power by unit and class
# The power of each instance comes from the whole sign-off run's power check on the final layout.
.PHONY: power-report
POWER_INSTANCES ?= build/signoff-full/power/instances.tsv
power-report:
	@mkdir -p build/reports
	@test -f $(POWER_INSTANCES) || { echo "power report: FAIL, no $(POWER_INSTANCES); run make signoff"; exit 1; }
	set -o pipefail; $(PYTHON) flow/area_report.py $(FLOW_DIR)/final/$(DESIGN_NAME).v \
	  --liberty $(firstword $(SLOW_LIB_FILES)) --lef $(SC_LEF) --enables 0 --power $(POWER_INSTANCES) \
	  | sed -n '/^Power on the workload/,$$p' | tee build/reports/power.rpt

# Unit checks
# The estimator's, the front end's and the estimator parts' unit benches, the model's Gauss-Newton
# step against floating point, and the delay refinement checks, the listed miss at 0.2 sample
# included.
.PHONY: check-units
check-units:
	bash tests/unit/estimator/run_bench.sh
	$(PYTHON) tests/unit/frontend/run_benches.py
	bash tests/unit/parts/run.sh
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) tests/unit/estimator/gauss_newton_check.py
	$(MAKE) --no-print-directory check-refinement
	$(MAKE) --no-print-directory check-delay-refinement

# Delay refinement
# The checks run on the fixed-point model alone.
.PHONY: check-refinement check-delay-refinement
check-refinement:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) tests/unit/estimator/refinement_checks.py

# Delay refinement at 0.2 sample off the grid point
# The check fails today and stands on the pending list as delay-refinement, with its errors. While
# that row is listed, the target passes only when the check misses by no more than the row gives,
# and it fails when the check passes, because the row must then be taken off. Without the row the
# check itself must pass. The row's errors are rounded to 0.001 sample.
DELAY_REFINEMENT_PENDING ?= signoff/pending
DELAY_REFINEMENT_TOLERANCE = 0.001

check-delay-refinement:
	@mkdir -p $(CHECKS_DIR)/delay_refinement
	@test -f $(DELAY_REFINEMENT_PENDING) || \
	  { echo "delay refinement: FAIL, no pending list $(DELAY_REFINEMENT_PENDING)"; exit 1; }
	@log=$(CHECKS_DIR)/delay_refinement/check.log; \
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) tests/unit/estimator/delay_refinement_check.py \
	  2>&1 | tee $$log; status=$${PIPESTATUS[0]}; \
	measured=$$(sed -nE 's/^(PASS|FAIL) true delay [-+.0-9]+: refined [-+.0-9]+, error ([-+.0-9]+) samples.*/\2/p' $$log); \
	row=$$(grep -E '^delay-refinement[[:space:]]' $(DELAY_REFINEMENT_PENDING)); \
	listed=$$(sed -nE 's/.*\(errors (-?[.0-9]+) and (-?[.0-9]+) sample against [.0-9]+\).*/\1 \2/p' <<< "$$row"); \
	awk -v status=$$status -v measured="$$measured" -v row="$$row" -v listed="$$listed" \
	  -v tolerance=$(DELAY_REFINEMENT_TOLERANCE) -v pending=$(DELAY_REFINEMENT_PENDING) 'BEGIN { \
	  count = split(measured, error); \
	  if ((status != 0 && status != 1) || count != 2) { \
	    printf "delay refinement: FAIL, the check gave %d results and exit code %d\n", count, status; exit 1 } \
	  if (row == "") { \
	    if (status == 0) { print "delay refinement: pass, not on the pending list"; exit 0 } \
	    print "delay refinement: FAIL, the check fails and delay-refinement is not on the pending list"; exit 1 } \
	  if (split(listed, bound) != 2) { \
	    printf "delay refinement: FAIL, the delay-refinement row of %s gives no errors to hold the check to\n", pending; exit 1 } \
	  if (status == 0) { \
	    printf "delay refinement: FAIL, the check passes, so take delay-refinement off %s\n", pending; exit 1 } \
	  verdict = "pass"; \
	  for (i = 1; i <= 2; i++) { \
	    size = error[i] < 0 ? -error[i] : error[i]; limit = bound[i] < 0 ? -bound[i] : bound[i]; \
	    if (size > limit + tolerance) verdict = "FAIL"; \
	    printf "delay refinement: error %+.5f sample, %+.3f listed in %s\n", error[i], bound[i], pending } \
	  if (verdict == "pass") print "delay refinement: pass as a listed miss, no error larger than the row gives"; \
	  else print "delay refinement: FAIL, the check misses by more than the delay-refinement row gives"; \
	  exit (verdict != "pass") }'
