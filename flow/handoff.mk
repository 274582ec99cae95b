# Hand-off views

HANDOFF_DIR = build/handoff
HANDOFF_FINAL ?= $(FLOW_DIR)/final
HANDOFF_SOURCE = $(HANDOFF_DIR)/source
HANDOFF_SOURCE_FILES = $(DESIGN_NAME).odb $(DESIGN_NAME).v $(DESIGN_NAME).gds
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow fast
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_LIBERTIES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_MODES = func shift
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)
HANDOFF_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
HANDOFF_SDC_HELPER = /opt/signoff/sdc.tcl

# Corners
# The kit's extraction rules hold a single model, so both corners extract with model 0.
HANDOFF_LIBRARY_slow = $(DESIGN_NAME)_slow_1p08V_125C
HANDOFF_LIBRARY_fast = $(DESIGN_NAME)_fast_1p32V_m40C
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)
HANDOFF_RC_MODEL_slow = 0
HANDOFF_RC_MODEL_fast = 0

# Model check
# The kit's fast cells switch in about half the slow time. A fast model near the slow one has taken
# the slow corner's figures.
HANDOFF_OUTPUT_LOAD = 0.020
HANDOFF_FAST_RATIO_MAX = 0.8

# Commit named in the constraints
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)
HANDOFF_CONSTRAINTS_STATE = $(if $(shell git status --porcelain -- constraints 2>/dev/null),with uncommitted changes)

# View input hashes
# A view is redone only when the content of its inputs changes: its scripts, the listed snapshot
# files by their recorded hashes, and the settings it reads. Arguments are files, snapshot files
# and variable names.
define handoff_inputs
	@mkdir -p $(@D)
	@{ $(if $(strip $(1)),sha256sum $(1) || echo missing;) \
	  $(foreach file,$(2),grep -F ' $(file)' $(HANDOFF_SOURCE)/inputs.sha || echo 'missing $(file)';) \
	  printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))') 'PNR=$(PNR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs of $(basename $(@F)) changed"; fi
endef

# Keep the hashes and parasitics that only pattern rules name
.NOTINTERMEDIATE: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hash/spef_$(corner).sha) $(HANDOFF_SPEFS)

.PHONY: handoff handoff-source handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc

handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc
	@ls -l $(HANDOFF_DIR)/$(DESIGN_NAME)* $(HANDOFF_DIR)/sdc

handoff-source: $(HANDOFF_SOURCE)/inputs.sha
handoff-gds: $(HANDOFF_DIR)/$(DESIGN_NAME).gds
handoff-lef: $(HANDOFF_LEF)
handoff-spef: $(HANDOFF_SPEFS)
handoff-liberty: $(HANDOFF_LIBERTIES) $(HANDOFF_DIR)/check/liberty.log
handoff-netlist: $(HANDOFF_DIR)/$(DESIGN_NAME).v
handoff-sdc: $(HANDOFF_SDCS)

# Snapshot of the final stage
# Every view is made from one copy of the final database, so that a new run of the flow cannot
# change it halfway. Set HANDOFF_FINAL to take the views from another folder.
$(HANDOFF_SOURCE)/inputs.sha: $(HANDOFF_FINAL)/$(DESIGN_NAME).gds FORCE
	@mkdir -p $(@D)
	@cd $(HANDOFF_FINAL) && sha256sum $(HANDOFF_SOURCE_FILES) > $(abspath $@).new
	@if cmp -s $@.new $@ && (cd $(@D) && ls $(HANDOFF_SOURCE_FILES) > /dev/null 2>&1); then \
	  rm $@.new; echo "handoff: final views unchanged"; else \
	  if [ "$$(realpath $(HANDOFF_FINAL))" != "$$(realpath $(@D))" ]; then \
	    echo "handoff: copying $(HANDOFF_FINAL) to $(@D)"; \
	    cp $(addprefix $(HANDOFF_FINAL)/,$(HANDOFF_SOURCE_FILES)) $(@D)/ || exit 1; \
	  fi; \
	  (cd $(@D) && sha256sum --check --quiet $(@F).new) || \
	    { echo "handoff: $(HANDOFF_FINAL) changed while it was copied"; rm $@.new; exit 1; }; \
	  mv $@.new $@; echo "handoff: final views taken from $(HANDOFF_FINAL)"; fi

# GDS
$(HANDOFF_DIR)/hash/gds.sha: $(HANDOFF_SOURCE)/inputs.sha FORCE
	$(call handoff_inputs,,$(DESIGN_NAME).gds,)

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_DIR)/hash/gds.sha
	cp $(HANDOFF_SOURCE)/$(DESIGN_NAME).gds $@

# Abstract
$(HANDOFF_DIR)/hash/lef.sha: $(HANDOFF_SOURCE)/inputs.sha FORCE
	$(call handoff_inputs,flow/handoff/lef.tcl flow/handoff/check_lef.tcl $(TECH_LEF),$(DESIGN_NAME).odb,\
	  DESIGN_NAME HANDOFF_THREADS)

$(HANDOFF_LEF): $(HANDOFF_DIR)/hash/lef.sha
	@mkdir -p $(HANDOFF_DIR)/log $(HANDOFF_DIR)/check
	set -o pipefail; HANDOFF_DB=$(HANDOFF_SOURCE)/$(DESIGN_NAME).odb HANDOFF_LEF=$@ \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff/lef.tcl 2>&1 | tee $(HANDOFF_DIR)/log/lef.log
	set -o pipefail; HANDOFF_LEF=$@ HANDOFF_PIN_LIST=$(HANDOFF_DIR)/check/lef_pins.txt \
	  openroad -no_init -no_splash -exit flow/handoff/check_lef.tcl 2>&1 | tee $(HANDOFF_DIR)/check/lef.log

# Parasitics, one corner a session
$(HANDOFF_DIR)/hash/spef_%.sha: $(HANDOFF_SOURCE)/inputs.sha FORCE
	$(call handoff_inputs,flow/handoff/spef.tcl $(RCX_RULES),$(DESIGN_NAME).odb,HANDOFF_RC_MODEL_$* HANDOFF_THREADS)

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(HANDOFF_DIR)/hash/spef_%.sha
	@mkdir -p $(HANDOFF_DIR)/log
	set -o pipefail; HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_SOURCE)/$(DESIGN_NAME).odb HANDOFF_SPEF=$@ \
	  HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL_$*) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) flow/handoff/spef.tcl 2>&1 | tee $(HANDOFF_DIR)/log/spef_$*.log

# Constraints for the timing models, without driving cells
$(HANDOFF_DIR)/hash/timing_sdc.sha: FORCE
	$(call handoff_inputs,flow/handoff/timing_sdc.tcl $(HANDOFF_CONSTRAINTS) $(HANDOFF_SDC_HELPER),,)

$(HANDOFF_DIR)/timing/func.sdc: $(HANDOFF_DIR)/hash/timing_sdc.sha
	tclsh flow/handoff/timing_sdc.tcl constraints $(@D)

# Timing models, one corner a session
$(HANDOFF_DIR)/hash/liberty_%.sha: $(HANDOFF_DIR)/hash/spef_%.sha $(HANDOFF_DIR)/hash/timing_sdc.sha FORCE
	$(call handoff_inputs,$(HANDOFF_DIR)/hash/spef_$*.sha $(HANDOFF_DIR)/hash/timing_sdc.sha \
	  flow/handoff/liberty.tcl $(HANDOFF_LIBS_$*),$(DESIGN_NAME).odb,HANDOFF_LIBRARY_$* HANDOFF_THREADS)

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/hash/liberty_%.sha $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef \
  $(HANDOFF_DIR)/timing/func.sdc
	@mkdir -p $(HANDOFF_DIR)/log
	set -o pipefail; HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_SOURCE)/$(DESIGN_NAME).odb \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=$(HANDOFF_DIR)/timing/func.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef HANDOFF_LIBRARY=$(HANDOFF_LIBRARY_$*) \
	  HANDOFF_LIBERTY=$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) flow/handoff/liberty.tcl 2>&1 | tee $(HANDOFF_DIR)/log/liberty_$*.log

# Timing model check
$(HANDOFF_DIR)/hash/model_check.sha: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hash/liberty_$(corner).sha) \
  $(HANDOFF_DIR)/hash/lef.sha FORCE
	$(call handoff_inputs,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hash/liberty_$(corner).sha) \
	  $(HANDOFF_DIR)/hash/lef.sha flow/handoff/check_liberty.tcl,,HANDOFF_OUTPUT_LOAD HANDOFF_FAST_RATIO_MAX)

$(HANDOFF_DIR)/check/liberty.log: $(HANDOFF_DIR)/hash/model_check.sha $(HANDOFF_LIBERTIES) $(HANDOFF_LEF)
	@mkdir -p $(@D)
	set -o pipefail; HANDOFF_SLOW_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib \
	  HANDOFF_FAST_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_fast.lib HANDOFF_SLOW_LIBRARY=$(HANDOFF_LIBRARY_slow) \
	  HANDOFF_FAST_LIBRARY=$(HANDOFF_LIBRARY_fast) HANDOFF_PIN_LIST=$(HANDOFF_DIR)/check/lef_pins.txt \
	  HANDOFF_WORK=$(@D) HANDOFF_OUTPUT_LOAD=$(HANDOFF_OUTPUT_LOAD) HANDOFF_FAST_RATIO_MAX=$(HANDOFF_FAST_RATIO_MAX) \
	  sta -no_init -no_splash -exit flow/handoff/check_liberty.tcl 2>&1 | tee $@.new
	mv $@.new $@

# Netlist, without supply connections
$(HANDOFF_DIR)/hash/netlist.sha: $(HANDOFF_SOURCE)/inputs.sha FORCE
	$(call handoff_inputs,,$(DESIGN_NAME).v,)

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_DIR)/hash/netlist.sha
	@rm -f $@
	@if grep -qwE 'VDD|VSS' $(HANDOFF_SOURCE)/$(DESIGN_NAME).v; then \
	  echo "handoff: $(HANDOFF_SOURCE)/$(DESIGN_NAME).v connects supply pins"; exit 1; fi
	cp $(HANDOFF_SOURCE)/$(DESIGN_NAME).v $@

# Constraints of both modes, headed by the commit
$(HANDOFF_DIR)/hash/sdc.sha: FORCE
	$(call handoff_inputs,$(HANDOFF_CONSTRAINTS),,HANDOFF_COMMIT HANDOFF_CONSTRAINTS_STATE)

$(HANDOFF_SDCS) &: $(HANDOFF_DIR)/hash/sdc.sha
	@mkdir -p $(@D)
	@for file in $(HANDOFF_CONSTRAINTS); do \
	  { echo "# Constraints of $(DESIGN_NAME) at commit $(strip $(HANDOFF_COMMIT) $(HANDOFF_CONSTRAINTS_STATE))"; \
	    cat $$file; } > $(@D)/$$(basename $$file); \
	  echo "handoff: wrote $(@D)/$$(basename $$file)"; done
