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
	  flow/place.tcl flow/spares.tcl flow/scan_chains.tcl flow/timing_report.tcl flow/corners.tcl,$(DESIGN_VARS) \
	  $(SCAN_VARS) $(PLACE_VARS) $(SPARE_VARS))

$(FLOW_DIR)/place/$(FLOW_DB): $(FLOW_DIR)/place/inputs.sha $(FLOW_DIR)/pdn/$(FLOW_DB)
	$(call run_stage,place,$(FLOW_DIR)/pdn/$(FLOW_DB))

# Clock tree
$(FLOW_DIR)/cts/inputs.sha: $(FLOW_DIR)/place/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/place/inputs.sha flow/cts.tcl flow/timing_report.tcl flow/clock_report.tcl \
	  flow/corners.tcl,$(DESIGN_VARS) $(CTS_VARS))

$(FLOW_DIR)/cts/$(FLOW_DB): $(FLOW_DIR)/cts/inputs.sha $(FLOW_DIR)/place/$(FLOW_DB)
	$(call run_stage,cts,$(FLOW_DIR)/place/$(FLOW_DB))

# Routing
$(FLOW_DIR)/route/inputs.sha: $(FLOW_DIR)/cts/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/cts/inputs.sha flow/route.tcl flow/spef_nets.py flow/spef_scale.py \
	  flow/timing_report.tcl \
	  flow/corners.tcl $(RCX_RULES) $(ROUTE_ROUND_HOOK),$(DESIGN_VARS) $(ROUTE_VARS))

$(FLOW_DIR)/route/$(FLOW_DB): $(FLOW_DIR)/route/inputs.sha $(FLOW_DIR)/cts/$(FLOW_DB)
	$(call run_stage,route,$(FLOW_DIR)/cts/$(FLOW_DB))

# Engineering change on the routed layout
$(FLOW_DIR)/eco/inputs.sha: $(FLOW_DIR)/route/inputs.sha FORCE
	$(call stage_inputs,$(FLOW_DIR)/route/inputs.sha flow/eco.tcl flow/spef_scale.py flow/timing_report.tcl \
	  flow/corners.tcl $(RCX_RULES) $(PNR_REPAIR_HOOK),$(DESIGN_VARS) $(ECO_VARS))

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

# Derivation of a patch from the base and patched synthesized netlists
# The first pass lists every net of the base layout proved equal to a net that the change needs,
# the tap report gives their slack, and the second pass taps the equal net with the most setup
# slack. The edit file and the spare flop map that it writes are committed with the script.
PATCH_DERIVE_BASE ?= $(SYNTH_NETLIST)
PATCH_DERIVE_PATCHED ?= $(ECO_SYNTH_NETLIST)
PATCH_DERIVE_EDITS ?= eco/taps_saturated.edits
PATCH_DERIVE_MAP ?= eco/taps_saturated.map
PATCH_DERIVE_NETS ?= taps_saturated
PATCH_DERIVE_DIR = $(PATCH_DIR)/derive
PATCH_DERIVE = $(PYTHON) flow/patch_derive.py --base $(PATCH_DERIVE_BASE) --patched $(PATCH_DERIVE_PATCHED) \
  --final $(PATCH_BASE)/$(DESIGN_NAME).v --final-def $(PATCH_BASE)/$(DESIGN_NAME).def --liberty $(SLOW_LIB_FILES) \
  --lef $(SC_LEF) --spare-prefix $(SPARE_PREFIX) --net-prefix $(PATCH_DERIVE_NETS) --edits $(PATCH_DERIVE_EDITS) \
  --map $(PATCH_DERIVE_MAP) --taps $(PATCH_DERIVE_DIR)/taps.txt

.PHONY: patch-derive patch-derive-check

patch-derive: $(PATCH_DERIVE_BASE) $(PATCH_DERIVE_PATCHED)
	@mkdir -p $(PATCH_DERIVE_DIR)
	set -o pipefail; $(PATCH_DERIVE) --candidates-out $(PATCH_DERIVE_DIR)/candidates.txt \
	  --out $(PATCH_DERIVE_DIR)/first 2>&1 | tee $(PATCH_DERIVE_DIR)/first.log
	$(MAKE) --no-print-directory patch-taps PATCH_TAP_NETS=$(PATCH_DERIVE_DIR)/candidates.txt \
	  PATCH_DIR=$(PATCH_DERIVE_DIR)
	set -o pipefail; $(PATCH_DERIVE) --tap-slack $(PATCH_DERIVE_DIR)/taps/taps.log \
	  --out $(PATCH_DERIVE_DIR)/second 2>&1 | tee $(PATCH_DERIVE_DIR)/second.log

# The committed edit file and map against the netlists: both changed registers proved and every
# register and output simulated equal after the edits
patch-derive-check: $(PATCH_DERIVE_BASE) $(PATCH_DERIVE_PATCHED)
	@mkdir -p $(PATCH_DERIVE_DIR)
	set -o pipefail; $(PYTHON) flow/patch_derive.py --base $(PATCH_DERIVE_BASE) --patched $(PATCH_DERIVE_PATCHED) \
	  --final $(PATCH_BASE)/$(DESIGN_NAME).v --final-def $(PATCH_BASE)/$(DESIGN_NAME).def --liberty $(SLOW_LIB_FILES) \
	  --lef $(SC_LEF) --spare-prefix $(SPARE_PREFIX) --check $(PATCH_DERIVE_EDITS) --map $(PATCH_DERIVE_MAP) \
	  --out $(PATCH_DERIVE_DIR)/check 2>&1 | tee $(PATCH_DERIVE_DIR)/check.log

# Staged bound detection of release 1.4 on spare modules
# The script writes the edit file and the spare flop map, the base nets that it taps and the spares
# within reach of each part; the tap report then gives those nets' slack and load on the base's
# extraction. The patched RTL has no stage registers, so the map names them as a staged RTL would.
# The results stay in the build folder: the detection was not built.
PATCH_STAGES_PATCHED ?=
PATCH_STAGES_EDITS ?= $(PATCH_DERIVE_DIR)/stages.edits
PATCH_STAGES_MAP ?= $(PATCH_DERIVE_DIR)/stages.map

.PHONY: patch-stages

patch-stages:
	@mkdir -p $(PATCH_DERIVE_DIR)
	@rm -f $(PATCH_DERIVE_DIR)/taps.txt
	@status=0; set -o pipefail; $(PYTHON) flow/patch_stages.py --final $(PATCH_BASE)/$(DESIGN_NAME).v \
	  --final-def $(PATCH_BASE)/$(DESIGN_NAME).def --liberty $(SLOW_LIB_FILES) --lef $(SC_LEF) \
	  --spare-prefix $(SPARE_PREFIX) --net-prefix $(PATCH_DERIVE_NETS) $(if $(PATCH_STAGES_PATCHED),--patched $(PATCH_STAGES_PATCHED)) \
	  --edits $(PATCH_STAGES_EDITS) --map $(PATCH_STAGES_MAP) --taps $(PATCH_DERIVE_DIR)/taps.txt \
	  --report $(PATCH_DERIVE_DIR)/stages.rpt 2>&1 | tee $(PATCH_DERIVE_DIR)/stages.log || status=1; \
	test -f $(PATCH_DERIVE_DIR)/taps.txt || exit 1; \
	$(MAKE) --no-print-directory patch-taps PATCH_TAP_NETS=$(PATCH_DERIVE_DIR)/taps.txt PATCH_DIR=$(PATCH_DERIVE_DIR) || status=1; \
	exit $$status

# Metal-only patch of a routed layout
# PATCH_EDITS names the edit file and PATCH_BASE the stage folder whose DEF the patch starts from.
# The check of the patched DEF and its comparison with the base run after the splice, and any
# fault stops the target.
PATCH_BASE ?= $(FLOW_DIR)/final
PATCH_SPEF ?= $(FLOW_DIR)/eco_2/$(DESIGN_NAME).spef
PATCH_DIR ?= $(FLOW_DIR)/patch

.PHONY: patch-route patch-taps

patch-route:
	@test -n "$(PATCH_EDITS)" || { echo "patch: PATCH_EDITS, the edit file, is not set"; exit 1; }
	@mkdir -p $(PATCH_DIR)
	set -o pipefail; STAGE_DIR=$(PATCH_DIR) PATCH_BASE_DEF=$(PATCH_BASE)/$(DESIGN_NAME).def \
	  PATCH_EDITS=$(PATCH_EDITS) $(PNR) flow/patch_route.tcl 2>&1 | tee $(PATCH_DIR)/patch_route.log
	$(PYTHON) flow/patch_splice.py --base $(PATCH_BASE)/$(DESIGN_NAME).def --routed $(PATCH_DIR)/routed.def \
	  --nets $(PATCH_DIR)/changed_nets.txt --out $(PATCH_DIR)/$(DESIGN_NAME).def
	set -o pipefail; STAGE_DIR=$(PATCH_DIR) PATCH_DEF=$(PATCH_DIR)/$(DESIGN_NAME).def \
	  PATCH_NETS=$(PATCH_DIR)/changed_nets.txt $(PNR) flow/patch_check.tcl 2>&1 | tee $(PATCH_DIR)/patch_check.log
	set -o pipefail; $(PYTHON) checks/def_patch_compare.py --base $(PATCH_BASE)/$(DESIGN_NAME).def \
	  --patched $(PATCH_DIR)/$(DESIGN_NAME).def --nets $(PATCH_DIR)/changed_nets.txt --edits $(PATCH_EDITS) \
	  --lef $(TECH_LEF) $(SC_LEF) --held $(PATCH_HELD_LAYERS) | tee $(PATCH_DIR)/compare.txt

# Slack and load of the nets that a patch will tap, one name a line in PATCH_TAP_NETS
patch-taps:
	@test -n "$(PATCH_TAP_NETS)" || { echo "patch: PATCH_TAP_NETS, the list of nets, is not set"; exit 1; }
	@mkdir -p $(PATCH_DIR)/taps
	set -o pipefail; STAGE_DIR=$(PATCH_DIR)/taps INPUT_DB=$(PATCH_BASE)/$(FLOW_DB) PATCH_SPEF=$(PATCH_SPEF) \
	  PATCH_TAP_NETS=$(PATCH_TAP_NETS) $(PNR) flow/patch_taps.tcl 2>&1 | tee $(PATCH_DIR)/taps/taps.log

# Release 1.4 patch stage
# The stage copies the base's final views, checks the DEF's digest against release 1.3's, adds
# release 1.4's logic and writes the patched layout's views into build/eco/flow/final. ECO_BASE_FLOW
# names the flow folder of the base. In its default, the flow's own, make builds the base first;
# any other folder is only read, so that a base built in another checkout can be patched.
ECO_BASE_FLOW ?= $(FLOW_DIR)
ECO_FLOW_DIR = build/eco/flow
ECO_PATCH_DIR = $(ECO_FLOW_DIR)/patch
ECO_FINAL_DIR = $(ECO_FLOW_DIR)/final
ECO_SPARES_USED = $(ECO_FINAL_DIR)/spares_used.txt
ECO_BASE_BUILD = $(if $(filter $(FLOW_DIR),$(ECO_BASE_FLOW)),$(FLOW_DIR)/final/$(DESIGN_NAME).gds)

.PHONY: eco-final

eco-final: $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds $(ECO_SPARES_USED)

# Base views, checked against release 1.3
# The copy is made on every call, because the base may have been rebuilt, and the DEF's digest
# goes into the patch's input hash. The patch stage checks again that the database it reads
# writes the same DEF.
$(ECO_FLOW_DIR)/base/inputs.sha: $(ECO_BASE_BUILD) FORCE
	@mkdir -p $(@D)
	@test -f $(ECO_BASE_FLOW)/final/$(DESIGN_NAME).def || \
	  { echo "patch stage: FAIL, no base DEF $(ECO_BASE_FLOW)/final/$(DESIGN_NAME).def"; exit 1; }
	@cp $(ECO_BASE_FLOW)/final/$(DESIGN_NAME).def $(@D)/$(DESIGN_NAME).def.new
	@actual=$$(sha256sum < $(@D)/$(DESIGN_NAME).def.new | cut -d' ' -f1); \
	echo "patch stage: base DEF $(ECO_BASE_FLOW)/final/$(DESIGN_NAME).def"; \
	echo "patch stage: base DEF sha256   $$actual"; \
	echo "patch stage: release 1.3 sha256 $(ECO_BASE_DEF_SHA256)"; \
	if [ "$$actual" != "$(ECO_BASE_DEF_SHA256)" ]; then \
	  rm $(@D)/$(DESIGN_NAME).def.new; \
	  echo "patch stage: FAIL, the base DEF is not release 1.3's final DEF"; exit 1; fi; \
	if cmp -s $(@D)/$(DESIGN_NAME).def.new $(@D)/$(DESIGN_NAME).def; then rm $(@D)/$(DESIGN_NAME).def.new; \
	else mv $(@D)/$(DESIGN_NAME).def.new $(@D)/$(DESIGN_NAME).def; fi; \
	for view in final/$(FLOW_DB) final/$(DESIGN_NAME).v eco_2/$(DESIGN_NAME).spef; do \
	  cmp -s $(ECO_BASE_FLOW)/$$view $(@D)/$$(basename $$view) || cp $(ECO_BASE_FLOW)/$$view $(@D)/ || exit 1; done; \
	echo "$$actual  $(DESIGN_NAME).def" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "patch stage: base changed"; fi

# Patch
# The added logic, synthesized on its own, is placed beside the registers that it reads with every
# cell of release 1.3 locked, its two registers take spare flops, and its nets and the nets that it
# taps are routed again. The stage stops on a shifted cell, a router or antenna fault, or negative
# slack.
$(ECO_PATCH_DIR)/inputs.sha: $(ECO_FLOW_DIR)/base/inputs.sha $(ECO_LOGIC_NETLIST) $(ECO_SYNTH_NETLIST) FORCE
	$(call stage_inputs,$(ECO_FLOW_DIR)/base/inputs.sha $(ECO_LOGIC_NETLIST) $(ECO_SYNTH_NETLIST) $(KIT_VIEWS) \
	  flow/patch_cells.py flow/patch_cells.tcl flow/patch_derive.py flow/gate_netlist.py flow/corners.tcl \
	  flow/timing_report.tcl flow/spef_scale.py $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl) \
	  $(RCX_RULES),$(DESIGN_VARS) $(PATCH_VARS))

$(ECO_PATCH_DIR)/$(FLOW_DB): $(ECO_PATCH_DIR)/inputs.sha
	@rm -f $(@D)/$(DESIGN_NAME).def $(@D)/$(DESIGN_NAME).spef $@
	set -o pipefail; $(PYTHON) flow/patch_cells.py --final $(ECO_FLOW_DIR)/base/$(DESIGN_NAME).v \
	  --final-def $(ECO_FLOW_DIR)/base/$(DESIGN_NAME).def --logic $(ECO_LOGIC_NETLIST) \
	  --patched $(ECO_SYNTH_NETLIST) --liberty $(SLOW_LIB_FILES) --lef $(SC_LEF) \
	  --spare-prefix $(SPARE_PREFIX) --edits $(@D)/edits.tcl --map $(@D)/spares.map --taps $(@D)/taps.txt \
	  --report $(@D)/cells.rpt 2>&1 | tee $(@D)/cells.log
	set -o pipefail; STAGE_DIR=$(@D) INPUT_DB=$(ECO_FLOW_DIR)/base/$(FLOW_DB) \
	  PATCH_SPEF=$(ECO_FLOW_DIR)/base/$(DESIGN_NAME).spef PATCH_CELLS_EDITS=$(@D)/edits.tcl \
	  ECO_BASE_DEF_SHA256=$(ECO_BASE_DEF_SHA256) $(PNR) flow/patch_cells.tcl 2>&1 | tee $(@D)/patch.log

# Final views of the patched layout
# The DEF is the patch stage's. The database, netlist and GDS are made from it, and the extraction
# is the patch stage's.
$(ECO_FINAL_DIR)/inputs.sha: $(ECO_PATCH_DIR)/inputs.sha FORCE
	$(call stage_inputs,$(ECO_PATCH_DIR)/inputs.sha flow/patch_final.tcl flow/merge_gds.py $(KIT_GDS) \
	  $(KIT_LAYER_MAP),$(DESIGN_VARS) $(FINAL_VARS))

$(ECO_FINAL_DIR)/$(FLOW_DB): $(ECO_FINAL_DIR)/inputs.sha $(ECO_PATCH_DIR)/$(FLOW_DB)
	@echo "flow: patched final stage in $(@D)"
	cp $(ECO_PATCH_DIR)/$(DESIGN_NAME).def $(ECO_PATCH_DIR)/$(DESIGN_NAME).spef $(ECO_PATCH_DIR)/spares.map $(@D)/
	echo "wrote $(@D)/$(DESIGN_NAME).def sha256=$$(sha256sum < $(@D)/$(DESIGN_NAME).def | cut -d' ' -f1)" \
	  "copied from $(ECO_PATCH_DIR)" > $(@D)/final.log
	set -o pipefail; STAGE_DIR=$(@D) PATCHED_DEF=$(@D)/$(DESIGN_NAME).def $(PNR) flow/patch_final.tcl 2>&1 \
	  | tee -a $(@D)/final.log

$(ECO_FINAL_DIR)/$(DESIGN_NAME).gds: $(ECO_FINAL_DIR)/$(FLOW_DB)
	set -o pipefail; $(PYTHON_EXE) flow/merge_gds.py --def $(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(KIT_GDS) --map $(KIT_LAYER_MAP) \
	  --top $(DESIGN_NAME) --out $@ 2>&1 | tee $(@D)/merge.log

# Spare cells that the change takes, for the spare check
$(ECO_SPARES_USED): $(ECO_FINAL_DIR)/$(FLOW_DB)
	awk '$$1 == "patch_move" { gsub(/[{}]/, "", $$2); if (index($$2, "$(SPARE_PREFIX)") == 1) print $$2 }' \
	  $(ECO_PATCH_DIR)/edits.tcl | sort -u > $@
	@echo "patch stage: $$(wc -l < $@) spare cells used"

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
