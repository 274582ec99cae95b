# Release 1.4: taps_saturated on a patched copy of release 1.3's sources

ECO_PATCH = eco/taps_saturated.patch
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SIGNOFF_CONFIG = signoff/fsync_eco.toml
ECO_PYTHON ?= python3
ECO_SIGNOFF_JOBS ?= 4

# Base files that the copy holds: what the patch touches and what the bench, the case generator
# and the four-state check read beside it
ECO_BASE_FILES := design.json tests/gen_cases.py tools/fourstate.sh \
  $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/*.hex tests/fourstate/*.sv))
ECO_RUNS := $(shell python3 -c 'import json; print(" ".join(entry.split()[0].removeprefix("+test=") \
  for entry in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)

# The patch adds its new frames at the end of this run, because the bench may hold 12 runs at most
ECO_GROWN_RUNS = full_scale

.PHONY: eco-patch eco-bench-sim eco-signoff-bench eco-mutants eco-coverage check-fourstate-eco measure-gaps \
  measure-gaps-eco

eco-patch: $(ECO_DESIGN) $(ECO_DIR)/cases.done

# The copy is redone only when the hash of its inputs changes, as synthesis is
$(ECO_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(ECO_RUNS)" || { echo "eco: $(DESIGN_JSON) names no runs"; exit 1; }
	@sha256sum $(ECO_PATCH) $(ECO_BASE_FILES) eco/eco.mk eco/design.py eco/compare_cases.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "eco: inputs unchanged"; \
	  else mv $@.new $@; echo "eco: inputs changed"; fi

# Copy and patch
# Any hunk that needs fuzz, an offset or fails stops the build, so the patch always lands on
# exactly the lines it was written against.
$(ECO_SRC)/applied: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE_FILES) $(ECO_SRC)/
	@set -o pipefail; patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_PATCH) \
	  | tee $(ECO_DIR)/patch.log
	@if grep -Eiq 'offset|fuzz|reject|failed' $(ECO_DIR)/patch.log; then \
	  echo "eco: FAIL, $(ECO_PATCH) does not apply exactly"; exit 1; fi
	@find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q . && \
	  { echo "eco: FAIL, the patch left rejects"; exit 1; } || true
	@echo "eco: $(ECO_PATCH) applied to $(ECO_SRC)"
	@touch $@

# The design file names the copy's test cases, so it is written only once they are the patched
# model's; a copy made again for synthesis alone would otherwise leave release 1.3's cases beside
# the patched testbench.
$(ECO_DESIGN): $(ECO_SRC)/applied $(ECO_DIR)/cases.done
	$(ECO_PYTHON) eco/design.py --base $(DESIGN_JSON) --src $(ECO_SRC) --out $@

# Cases from the patched model, then the check that each base run's results differ from release
# 1.3's only in bit 9 of word 0
$(ECO_DIR)/cases.done: $(ECO_SRC)/applied
	@echo "eco: writing the test cases from the patched model, log in $(ECO_DIR)/gen_cases.log"
	set -o pipefail; $(ECO_PYTHON) $(ECO_SRC)/tests/gen_cases.py --out $(ECO_SRC)/tests/cases $(ECO_RUNS) \
	  2>&1 | tee $(ECO_DIR)/gen_cases.log | grep -E 'taps_saturated|entries'
	$(ECO_PYTHON) eco/compare_cases.py --base tests/cases --patched $(ECO_SRC)/tests/cases \
	  $(foreach run,$(ECO_GROWN_RUNS),--grown $(run)) $(ECO_RUNS) | tee $(ECO_DIR)/compare_cases.log
	@touch $@

# Every run of the patched bench in the simulator
eco-bench-sim: eco-patch
	tools/bench_sim.sh $(ECO_DESIGN) $(ECO_DIR)/bench_sim $(ECO_BENCH_RUNS)

# The patched bench in the sign-off, as CI runs it on the base
eco-signoff-bench: eco-patch
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-eco-bench

eco-mutants: eco-patch
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_JOBS) --only mutants --out build/signoff-eco-mutants

eco-coverage: eco-patch
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_JOBS) --only coverage --out build/signoff-eco-coverage

# Four-state check on the patched RTL: the base script runs from the copy, whose design file
# lists the patched files
check-fourstate-eco: eco-patch
	FOURSTATE_DIR=$(CURDIR)/$(ECO_DIR)/checks/fourstate $(ECO_SRC)/tools/fourstate.sh

# Edges from the last write of x and of a tap correction to the registers that take the flag, on
# release 1.3's RTL and bench, or on another design file given as GAPS_DESIGN
GAPS_DESIGN ?= $(DESIGN_JSON)

measure-gaps:
	$(ECO_PYTHON) tests/gaps/measure_gaps.py --design $(GAPS_DESIGN) --out build/gaps

# The same on the patched copy, with the edges from each hit to the registers that take the flag
measure-gaps-eco: eco-patch
	$(ECO_PYTHON) tests/gaps/measure_gaps.py --design $(ECO_DESIGN) --out build/gaps-eco --flag
