# Physical flow stages

include flow/settings.mk

export FLOW_DIR ?= build/flow
FLOW_DB = $(DESIGN_NAME).odb
PYTHON ?= python3
KIT_VIEWS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

# Stage input hashes
# A stage is redone only when the content of its inputs changes, because build/ outlives the
# checkout and file times say nothing about it. The hash file is rewritten only on a change, and
# each stage's hash is made after the previous stage's, which it includes.
define stage_inputs
	@mkdir -p $(@D)
	@test -n "$(PNR)" || { echo "flow: PNR, the placement tool command, is not set"; exit 1; }
	@{ sha256sum $(1) || echo missing; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') 'PNR=$(PNR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

# Run a stage script with its log
define run_stage
	@echo "flow: $(1) stage in $(@D)"
	set -o pipefail; STAGE_DIR=$(@D) INPUT_DB=$(2) $(PNR) flow/$(1).tcl 2>&1 | tee $(@D)/$(1).log
endef

.PHONY: floorplan scan pdn place cts route eco final power-sources picture check-floorplan FORCE

floorplan: $(FLOW_DIR)/floorplan/$(FLOW_DB)
scan: $(FLOW_DIR)/scan/$(FLOW_DB)
pdn: $(FLOW_DIR)/pdn/$(FLOW_DB)
place: $(FLOW_DIR)/place/$(FLOW_DB)
cts: $(FLOW_DIR)/cts/$(FLOW_DB)
route: $(FLOW_DIR)/route/$(FLOW_DB)
eco: $(FLOW_DIR)/eco/$(FLOW_DB)
final: $(FLOW_DIR)/final/$(DESIGN_NAME).gds

# Floorplan
$(FLOW_DIR)/floorplan/inputs.sha: FORCE
	$(call stage_inputs,$(SYNTH_NETLIST_FILES) $(KIT_VIEWS) flow/floorplan.py flow/pins.py \
	  flow/floorplan.tcl flow/corners.tcl,$(DESIGN_VARS) $(FLOORPLAN_VARS))

$(FLOW_DIR)/floorplan/$(FLOW_DB): $(FLOW_DIR)/floorplan/inputs.sha
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST_FILES) --top $(DESIGN_NAME) --out $(@D)
	$(PYTHON) flow/pins.py --plan $(@D)/plan.json --netlist $(SYNTH_NETLIST_FILES) \
	  --top $(DESIGN_NAME) --out $(@D)/pins.tcl
	$(call run_stage,floorplan,)

# Scan flops and first chains
$(FLOW_DIR)/scan/inputs.sha: $(FLOW_DIR)/floorplan/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/floorplan/inputs.sha flow/scan.tcl flow/scan_chains.tcl \
	  flow/corners.tcl,$(DESIGN_VARS) $(SCAN_VARS))

$(FLOW_DIR)/scan/$(FLOW_DB): $(FLOW_DIR)/scan/inputs.sha $(FLOW_DIR)/floorplan/$(FLOW_DB)
	$(call run_stage,scan,$(FLOW_DIR)/floorplan/$(FLOW_DB))

# Power grid
$(FLOW_DIR)/pdn/inputs.sha: $(FLOW_DIR)/scan/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/scan/inputs.sha flow/pdn.tcl flow/corners.tcl,$(DESIGN_VARS) $(PDN_VARS))

$(FLOW_DIR)/pdn/$(FLOW_DB): $(FLOW_DIR)/pdn/inputs.sha $(FLOW_DIR)/scan/$(FLOW_DB)
	$(call run_stage,pdn,$(FLOW_DIR)/scan/$(FLOW_DB))

# Placement
$(FLOW_DIR)/place/inputs.sha: $(FLOW_DIR)/pdn/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/pdn/inputs.sha $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl) \
	  flow/place.tcl flow/spares.tcl flow/scan_chains.tcl flow/timing_report.tcl flow/corners.tcl \
	  $(PNR_REPAIR_HOOK),$(DESIGN_VARS) \
	  $(SCAN_VARS) $(PLACE_VARS) $(SPARE_VARS))

$(FLOW_DIR)/place/$(FLOW_DB): $(FLOW_DIR)/place/inputs.sha $(FLOW_DIR)/pdn/$(FLOW_DB)
	$(call run_stage,place,$(FLOW_DIR)/pdn/$(FLOW_DB))

# Clock tree
$(FLOW_DIR)/cts/inputs.sha: $(FLOW_DIR)/place/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/place/inputs.sha flow/cts.tcl flow/timing_report.tcl flow/clock_report.tcl \
	  flow/corners.tcl $(PNR_REPAIR_HOOK),$(DESIGN_VARS) $(CTS_VARS))

$(FLOW_DIR)/cts/$(FLOW_DB): $(FLOW_DIR)/cts/inputs.sha $(FLOW_DIR)/place/$(FLOW_DB)
	$(call run_stage,cts,$(FLOW_DIR)/place/$(FLOW_DB))

# Routing
$(FLOW_DIR)/route/inputs.sha: $(FLOW_DIR)/cts/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/cts/inputs.sha flow/route.tcl flow/spef_nets.py flow/spef_scale.py \
	  flow/timing_report.tcl \
	  flow/corners.tcl $(RCX_RULES) $(ROUTE_ROUND_HOOK) $(PNR_REPAIR_HOOK),$(DESIGN_VARS) $(ROUTE_VARS))

$(FLOW_DIR)/route/$(FLOW_DB): $(FLOW_DIR)/route/inputs.sha $(FLOW_DIR)/cts/$(FLOW_DB)
	$(call run_stage,route,$(FLOW_DIR)/cts/$(FLOW_DB))

# Engineering change on the routed layout
$(FLOW_DIR)/eco/inputs.sha: $(FLOW_DIR)/route/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/route/inputs.sha flow/eco.tcl flow/spef_scale.py flow/timing_report.tcl \
	  flow/clock_report.tcl flow/corners.tcl $(RCX_RULES) $(PNR_REPAIR_HOOK),$(DESIGN_VARS) $(ECO_VARS))

$(FLOW_DIR)/eco/$(FLOW_DB): $(FLOW_DIR)/eco/inputs.sha $(FLOW_DIR)/route/$(FLOW_DB)
	@echo "flow: eco stage in $(@D)"
	set -o pipefail; ECO_LAST_ROUND=0 STAGE_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/route/$(FLOW_DB) $(PNR) flow/eco.tcl \
	  2>&1 | tee $(@D)/eco.log

# Second round of the change on the first round's own extraction
# One round's sizing, judged on the route stage's wires, left the register file's read paths a
# little short once the touched nets were routed again.
$(FLOW_DIR)/eco_2/inputs.sha: $(FLOW_DIR)/eco/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/eco/inputs.sha,)

$(FLOW_DIR)/eco_2/$(FLOW_DB): $(FLOW_DIR)/eco_2/inputs.sha $(FLOW_DIR)/eco/$(FLOW_DB)
	@echo "flow: eco stage, second round, in $(@D)"
	set -o pipefail; ECO_LAST_ROUND=1 STAGE_DIR=$(@D) INPUT_DB=$(FLOW_DIR)/eco/$(FLOW_DB) $(PNR) flow/eco.tcl \
	  2>&1 | tee $(@D)/eco.log

# Final views and merged layout
$(FLOW_DIR)/final/inputs.sha: $(FLOW_DIR)/eco_2/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/eco_2/inputs.sha flow/final.tcl flow/merge_gds.py $(KIT_GDS) \
	  $(KIT_LAYER_MAP),$(DESIGN_VARS) $(FINAL_VARS))

$(FLOW_DIR)/final/$(FLOW_DB): $(FLOW_DIR)/final/inputs.sha $(FLOW_DIR)/eco_2/$(FLOW_DB)
	$(call run_stage,final,$(FLOW_DIR)/eco_2/$(FLOW_DB))

$(FLOW_DIR)/final/$(DESIGN_NAME).gds: $(FLOW_DIR)/final/$(FLOW_DB)
	set -o pipefail; $(PYTHON_EXE) flow/merge_gds.py --def $(FLOW_DIR)/final/$(DESIGN_NAME).def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(KIT_GDS) --map $(KIT_LAYER_MAP) \
	  --top $(DESIGN_NAME) --out $@ 2>&1 | tee $(@D)/merge.log

# Supply feed points, where the chip's TopMetal2 straps cross the block's TopMetal1 straps
POWER_SOURCES = signoff/fsync.power.toml

power-sources: $(FLOW_DIR)/final/$(FLOW_DB)
	$(PYTHON) flow/power_sources.py --def $(FLOW_DIR)/final/$(DESIGN_NAME).def --layer TopMetal1 \
	  --pitch $(CHIP_STRAP_PITCH) --first VDD $(CHIP_VDD_STRAP_FIRST) --first VSS $(CHIP_VSS_STRAP_FIRST) \
	  --out $(POWER_SOURCES)

# Layout picture
PICTURE = runs/route.png

picture: $(PICTURE)

$(PICTURE): $(FLOW_DIR)/final/$(FLOW_DB) flow/picture.py flow/def_reader.py
	$(PYTHON_EXE) flow/picture.py --def $(FLOW_DIR)/final/$(DESIGN_NAME).def \
	  --plan $(FLOW_DIR)/floorplan/plan.json --width 700 $(if $(PICTURE_TITLE),--title "$(PICTURE_TITLE)") --out $@

# Floorplan and scan check
check-floorplan:
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_DIR)/place/$(DESIGN_NAME).def \
	  --plan $(FLOW_DIR)/floorplan/plan.json --netlist $(SYNTH_NETLIST_FILES) --top $(DESIGN_NAME)
