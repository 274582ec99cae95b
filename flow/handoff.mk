# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_FINAL ?= $(FLOW_DIR)/final
HANDOFF_SOURCE = $(HANDOFF_DIR)/source
HANDOFF_SOURCE_FILES = $(DESIGN_NAME).odb $(DESIGN_NAME).def $(DESIGN_NAME).v $(DESIGN_NAME).gds
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow fast
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_LIBERTIES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_MODES = func shift
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)
HANDOFF_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
HANDOFF_SDC_HELPER = /opt/signoff/sdc.tcl

# Delivered files and the read-back of each
HANDOFF_VIEWS = $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib \
  $(DESIGN_NAME).v $(DESIGN_NAME)_slow.spef $(DESIGN_NAME)_fast.spef sdc/func.sdc sdc/shift.sdc \
  $(DESIGN_NAME)_spares.csv
HANDOFF_CHECKS = $(addprefix $(HANDOFF_DIR)/check/,gds.log lef.log liberty.log model_slow.log model_fast.log \
  netlist.log sdc_func.log sdc_shift.log spares.log)

# Corners
# The kit's extraction rules hold a single model, so both corners extract with model 0.
HANDOFF_LIBRARY_slow = $(DESIGN_NAME)_slow_1p08V_125C
HANDOFF_LIBRARY_fast = $(DESIGN_NAME)_fast_1p32V_m40C
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)
HANDOFF_RC_MODEL_slow = 0
HANDOFF_RC_MODEL_fast = 0

# Abstract check
# Pin sides follow the specification's port table, and the clock enters near the southwest corner.
HANDOFF_PIN_SIDES = in_* west sample_* west ds_* east est_* east core_* south scan_* south test_mode south
HANDOFF_CORNER_CLOCK = core_clk
HANDOFF_CORNER_REACH = 450

# Layout check
# TopMetal2 drawing, pin and label layers of the kit's layer map, which belong to the chip
HANDOFF_GDS_FORBIDDEN = 134/0 134/2 134/25

# Model checks
# The kit's fast cells switch in about half the slow time. A fast model near the slow one has taken
# the slow corner's figures. Port slack of the model must stay within the tolerance of the block's
# own, timed with the same constraints.
HANDOFF_OUTPUT_LOAD = 0.020
HANDOFF_FAST_RATIO_MAX = 0.8
HANDOFF_PROBE_SLEW = 0.1
HANDOFF_OCV = 0.05
HANDOFF_MODEL_TOLERANCE = 0.020

# Layout named in the constraints
# The constraints name their layout by its run and the start of its final DEF's SHA-256, not by the
# commit, so their checksums stay fixed for one layout. The run is named by hand for a release,
# together with its DEF. Any other final DEF is written as an unnamed run.
HANDOFF_RUN ?= release 2.0 at commit 4fbf019
HANDOFF_RUN_DEF ?= ac0b5a880359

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
.NOTINTERMEDIATE: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hash/spef_$(corner).sha \
  $(HANDOFF_DIR)/hash/liberty_$(corner).sha $(HANDOFF_DIR)/hash/ports_$(corner).sha \
  $(HANDOFF_DIR)/check/block_ports_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/hash/sdc_$(mode).sha $(HANDOFF_DIR)/check/sdc_$(mode)_slack.txt) \
  $(HANDOFF_SPEFS)

.PHONY: handoff handoff-source handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc \
  handoff-spares handoff-sums handoff-figures

handoff: $(HANDOFF_DIR)/SHA256SUMS
	@grep -h 'pass$$' $(HANDOFF_CHECKS)
	@cat $<

handoff-source: $(HANDOFF_SOURCE)/inputs.sha
handoff-gds: $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/check/gds.log
handoff-lef: $(HANDOFF_LEF) $(HANDOFF_DIR)/check/lef.log
handoff-spef: $(HANDOFF_SPEFS)
handoff-liberty: $(HANDOFF_LIBERTIES) $(HANDOFF_DIR)/check/liberty.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/model_$(corner).log)
handoff-netlist: $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/check/netlist.log
handoff-sdc: $(HANDOFF_SDCS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/check/sdc_$(mode).log)
handoff-spares: $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.csv $(HANDOFF_DIR)/check/spares.log

# Checksums of the delivered files, written only once every read-back has passed
handoff-sums: $(HANDOFF_DIR)/SHA256SUMS
	@cat $<

# Pin, pin timing, clock arrival and checksum tables for the integration notes
handoff-figures: $(HANDOFF_DIR)/SHA256SUMS
	$(PYTHON) flow/handoff/figures.py --dir $(HANDOFF_DIR) --period core_clk 6.25 --period sample_clk 12.5

$(HANDOFF_DIR)/SHA256SUMS: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_CHECKS)
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > $(@F).new
	mv $@.new $@

# Snapshot of the final stage
# Every view is made from one copy of the final database, so that a new run of the flow cannot
# change it halfway. Set HANDOFF_FINAL to take the views from another folder. A folder that the
# flow has no rule for is taken as it is, without running the flow.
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

# Merged layout check
$(HANDOFF_DIR)/hash/check_gds.sha: $(HANDOFF_DIR)/hash/gds.sha FORCE
	$(call handoff_inputs,$(HANDOFF_DIR)/hash/gds.sha flow/handoff/check_gds.py $(KIT_GDS),$(DESIGN_NAME).def,\
	  HANDOFF_GDS_FORBIDDEN)

$(HANDOFF_DIR)/check/gds.log: $(HANDOFF_DIR)/hash/check_gds.sha $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(@D)
	set -o pipefail; $(PYTHON_EXE) flow/handoff/check_gds.py --gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds \
	  --def $(HANDOFF_SOURCE)/$(DESIGN_NAME).def --kit-gds $(KIT_GDS) --top $(DESIGN_NAME) \
	  --forbidden $(HANDOFF_GDS_FORBIDDEN) 2>&1 | tee $@.new
	mv $@.new $@

# Abstract
$(HANDOFF_DIR)/hash/lef.sha: $(HANDOFF_SOURCE)/inputs.sha FORCE
	$(call handoff_inputs,flow/handoff/lef.tcl flow/handoff/check_lef.tcl $(TECH_LEF),$(DESIGN_NAME).odb,\
	  DESIGN_NAME HANDOFF_THREADS HANDOFF_PIN_SIDES HANDOFF_CORNER_CLOCK HANDOFF_CORNER_REACH)

$(HANDOFF_LEF): $(HANDOFF_DIR)/hash/lef.sha
	@mkdir -p $(HANDOFF_DIR)/log
	set -o pipefail; HANDOFF_DB=$(HANDOFF_SOURCE)/$(DESIGN_NAME).odb HANDOFF_LEF=$@ \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff/lef.tcl 2>&1 | tee $(HANDOFF_DIR)/log/lef.log

# Abstract read-back with the kit's technology LEF
$(HANDOFF_DIR)/check/lef.log: $(HANDOFF_LEF)
	@mkdir -p $(@D)
	set -o pipefail; HANDOFF_LEF=$< HANDOFF_PIN_LIST=$(@D)/lef_pins.txt HANDOFF_PIN_TABLE=$(@D)/pins.txt \
	  HANDOFF_PIN_SIDES='$(HANDOFF_PIN_SIDES)' HANDOFF_CORNER_CLOCK=$(HANDOFF_CORNER_CLOCK) \
	  HANDOFF_CORNER_REACH=$(HANDOFF_CORNER_REACH) \
	  openroad -no_init -no_splash -exit flow/handoff/check_lef.tcl 2>&1 | tee $@.new
	mv $@.new $@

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
# With both corners loaded, the fast model takes the slow corner's clock-to-output and hides hold
# misses at the chip, so each corner is written by a session of its own.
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

# Timing models read back together, against the abstract's pins
$(HANDOFF_DIR)/hash/model_check.sha: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hash/liberty_$(corner).sha) \
  $(HANDOFF_DIR)/hash/lef.sha FORCE
	$(call handoff_inputs,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hash/liberty_$(corner).sha) \
	  $(HANDOFF_DIR)/hash/lef.sha flow/handoff/check_liberty.tcl,,HANDOFF_OUTPUT_LOAD HANDOFF_FAST_RATIO_MAX)

$(HANDOFF_DIR)/check/liberty.log: $(HANDOFF_DIR)/hash/model_check.sha $(HANDOFF_LIBERTIES) \
  $(HANDOFF_DIR)/check/lef.log
	@mkdir -p $(@D)
	set -o pipefail; HANDOFF_SLOW_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib \
	  HANDOFF_FAST_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_fast.lib HANDOFF_SLOW_LIBRARY=$(HANDOFF_LIBRARY_slow) \
	  HANDOFF_FAST_LIBRARY=$(HANDOFF_LIBRARY_fast) HANDOFF_PIN_LIST=$(HANDOFF_DIR)/check/lef_pins.txt \
	  HANDOFF_WORK=$(@D) HANDOFF_OUTPUT_LOAD=$(HANDOFF_OUTPUT_LOAD) HANDOFF_FAST_RATIO_MAX=$(HANDOFF_FAST_RATIO_MAX) \
	  sta -no_init -no_splash -exit flow/handoff/check_liberty.tcl 2>&1 | tee $@.new
	mv $@.new $@

# Port timing of the block at each corner
$(HANDOFF_DIR)/hash/ports_%.sha: $(HANDOFF_DIR)/hash/spef_%.sha FORCE
	$(call handoff_inputs,$(HANDOFF_DIR)/hash/spef_$*.sha flow/handoff/block_ports.tcl \
	  flow/handoff/port_probe.tcl $(HANDOFF_LIBS_$*),$(DESIGN_NAME).odb,\
	  HANDOFF_PROBE_SLEW HANDOFF_OUTPUT_LOAD HANDOFF_OCV HANDOFF_THREADS)

$(HANDOFF_DIR)/check/block_ports_%.txt: $(HANDOFF_DIR)/hash/ports_%.sha $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef
	@mkdir -p $(@D) $(HANDOFF_DIR)/log
	set -o pipefail; HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_SOURCE)/$(DESIGN_NAME).odb \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef \
	  HANDOFF_PROBE_SLEW=$(HANDOFF_PROBE_SLEW) HANDOFF_OUTPUT_LOAD=$(HANDOFF_OUTPUT_LOAD) HANDOFF_OCV=$(HANDOFF_OCV) \
	  HANDOFF_PORTS=$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) flow/handoff/block_ports.tcl 2>&1 | tee $(HANDOFF_DIR)/log/block_ports_$*.log

# Each model against the block's own port timing at its corner
$(HANDOFF_DIR)/hash/check_model.sha: FORCE
	$(call handoff_inputs,flow/handoff/check_model.tcl flow/handoff/port_probe.tcl,,\
	  HANDOFF_PROBE_SLEW HANDOFF_OUTPUT_LOAD HANDOFF_MODEL_TOLERANCE)

$(HANDOFF_DIR)/check/model_%.log: $(HANDOFF_DIR)/hash/check_model.sha $(HANDOFF_DIR)/check/block_ports_%.txt \
  $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib
	@mkdir -p $(@D)
	set -o pipefail; HANDOFF_CORNER=$* HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.lib \
	  HANDOFF_LIBRARY=$(HANDOFF_LIBRARY_$*) HANDOFF_PORTS=$(@D)/block_ports_$*.txt HANDOFF_WORK=$(@D) \
	  HANDOFF_PROBE_SLEW=$(HANDOFF_PROBE_SLEW) HANDOFF_OUTPUT_LOAD=$(HANDOFF_OUTPUT_LOAD) \
	  HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) HANDOFF_COMPARISON=$(@D)/ports_$*.txt \
	  sta -no_init -no_splash -exit flow/handoff/check_model.tcl 2>&1 | tee $@.new
	mv $@.new $@

# Netlist, without supply connections
$(HANDOFF_DIR)/hash/netlist.sha: $(HANDOFF_SOURCE)/inputs.sha FORCE
	$(call handoff_inputs,,$(DESIGN_NAME).v,)

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_DIR)/hash/netlist.sha
	@rm -f $@
	@if grep -qwE 'VDD|VSS' $(HANDOFF_SOURCE)/$(DESIGN_NAME).v; then \
	  echo "handoff: $(HANDOFF_SOURCE)/$(DESIGN_NAME).v connects supply pins"; exit 1; fi
	cp $(HANDOFF_SOURCE)/$(DESIGN_NAME).v $@

# Netlist read-back against the DEF's instances
$(HANDOFF_DIR)/hash/check_netlist.sha: $(HANDOFF_DIR)/hash/netlist.sha FORCE
	$(call handoff_inputs,$(HANDOFF_DIR)/hash/netlist.sha flow/handoff/check_netlist.py $(SC_LEF) \
	  $(ADDITIONAL_LEFS),$(DESIGN_NAME).def,)

$(HANDOFF_DIR)/check/netlist.log: $(HANDOFF_DIR)/hash/check_netlist.sha $(HANDOFF_DIR)/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	set -o pipefail; $(PYTHON) flow/handoff/check_netlist.py --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  --def $(HANDOFF_SOURCE)/$(DESIGN_NAME).def --lef $(SC_LEF) $(ADDITIONAL_LEFS) --top $(DESIGN_NAME) \
	  2>&1 | tee $@.new
	mv $@.new $@

# Constraints of each mode, with the reference pins of this layout written in
# The sign-off helper picks the reference pins in a session with both corners. Its choice is
# written into the file, so that the constraints read anywhere the kit is installed.
$(HANDOFF_DIR)/hash/sdc_%.sha: $(HANDOFF_DIR)/hash/netlist.sha $(HANDOFF_DIR)/hash/spef_slow.sha \
  $(HANDOFF_DIR)/hash/spef_fast.sha FORCE
	$(call handoff_inputs,$(HANDOFF_DIR)/hash/netlist.sha $(HANDOFF_DIR)/hash/spef_slow.sha \
	  $(HANDOFF_DIR)/hash/spef_fast.sha flow/handoff/sdc.tcl $(HANDOFF_CONSTRAINTS) $(HANDOFF_SDC_HELPER) \
	  $(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(DESIGN_NAME).def,HANDOFF_RUN HANDOFF_RUN_DEF)

$(HANDOFF_DIR)/sdc/%.sdc $(HANDOFF_DIR)/check/sdc_%_slack.txt &: $(HANDOFF_DIR)/hash/sdc_%.sha \
  $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_SPEFS)
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/check $(HANDOFF_DIR)/log
	set -o pipefail; HANDOFF_MODE=$* HANDOFF_CONSTRAINTS_DIR=constraints HANDOFF_SDC_HELPER=$(HANDOFF_SDC_HELPER) \
	  HANDOFF_LIBS_SLOW="$(SLOW_LIB_FILES)" HANDOFF_LIBS_FAST="$(FAST_LIB_FILES)" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v HANDOFF_SPEF_SLOW=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef \
	  HANDOFF_SPEF_FAST=$(HANDOFF_DIR)/$(DESIGN_NAME)_fast.spef HANDOFF_SLACK=$(HANDOFF_DIR)/check/sdc_$*_slack.txt \
	  HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$*.sdc \
	  HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_RUN_DEF=$(HANDOFF_RUN_DEF) \
	  HANDOFF_DEF_SHA=$$(grep ' $(DESIGN_NAME).def$$' $(HANDOFF_SOURCE)/inputs.sha | cut -c1-12) \
	  HANDOFF_NETLIST_SHA=$$(sha256sum $(HANDOFF_DIR)/$(DESIGN_NAME).v | cut -d' ' -f1) \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/sdc.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/log/sdc_$*.log

# Constraints read back in a fresh session, without the helper
$(HANDOFF_DIR)/hash/check_sdc.sha: $(HANDOFF_SOURCE)/inputs.sha FORCE
	$(call handoff_inputs,flow/handoff/check_sdc.tcl,$(DESIGN_NAME).def,)

$(HANDOFF_DIR)/check/sdc_%.log: $(HANDOFF_DIR)/hash/check_sdc.sha $(HANDOFF_DIR)/sdc/%.sdc
	@mkdir -p $(@D)
	set -o pipefail; HANDOFF_MODE=$* HANDOFF_LIBS_SLOW="$(SLOW_LIB_FILES)" HANDOFF_LIBS_FAST="$(FAST_LIB_FILES)" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v HANDOFF_SPEF_SLOW=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef \
	  HANDOFF_SPEF_FAST=$(HANDOFF_DIR)/$(DESIGN_NAME)_fast.spef HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$*.sdc \
	  HANDOFF_SDC_LOG=$(@D)/sdc_$*_read.log HANDOFF_SLACK=$(@D)/sdc_$*_slack.txt \
	  HANDOFF_DEF_SHA=$$(grep ' $(DESIGN_NAME).def$$' $(HANDOFF_SOURCE)/inputs.sha | cut -c1-12) \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/check_sdc.tcl 2>&1 | tee $@.new
	mv $@.new $@

# Spare cells
# The list of spare modules and their cells is read from the final DEF, and written only when the
# fabric's checks pass on that DEF. The grid comes from the floorplan's plan of the same run.
HANDOFF_PLAN ?= $(FLOW_DIR)/floorplan/plan.json
HANDOFF_SPARE_ARGS = --plan $(HANDOFF_PLAN) --def $(HANDOFF_SOURCE)/$(DESIGN_NAME).def --lef $(SC_LEF) \
  $(ADDITIONAL_LEFS) $(if $(SPARE_USED),--used $(SPARE_USED))

$(HANDOFF_DIR)/hash/spares.sha: $(HANDOFF_SOURCE)/inputs.sha FORCE
	$(call handoff_inputs,checks/spare_cells.py flow/def_reader.py $(HANDOFF_PLAN) $(SPARE_USED) $(SC_LEF) \
	  $(ADDITIONAL_LEFS),$(DESIGN_NAME).def,SPARE_PREFIX SPARE_USED SCAN_CHAIN_CLOCKS SCAN_IN SCAN_OUT SCAN_ENABLE)

$(HANDOFF_DIR)/$(DESIGN_NAME)_spares.csv: $(HANDOFF_DIR)/hash/spares.sha
	@mkdir -p $(HANDOFF_DIR)/log
	set -o pipefail; $(PYTHON) checks/spare_cells.py $(HANDOFF_SPARE_ARGS) --list $@ 2>&1 \
	  | tee $(HANDOFF_DIR)/log/spares.log

# Spare list read back against the DEF
$(HANDOFF_DIR)/check/spares.log: $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.csv
	@mkdir -p $(@D)
	set -o pipefail; $(PYTHON) checks/spare_cells.py $(HANDOFF_SPARE_ARGS) --read-back $< 2>&1 | tee $@.new
	mv $@.new $@
