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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-ci-bench

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/$(DESIGN_TOP).def --out build/signoff-ci-early

# Sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff-full

FORCE:
