# Tool commands and options

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_UNITS = $(SYNTH_DIR)/units/units.rpt
SYNTH_SDC = constraints/func.sdc
SYNTH_SETTINGS = tools/synth.tcl $(SYNTH_SDC) $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl

define synthesize
	@mkdir -p $(2)
	set -o pipefail; gatesyn --run-record $(2)/run.json tools/synth.tcl $(DESIGN_TOP) $(2) \
	  $(SYNTH_SDC) $(1) $(or $(3),$(RTL_FILES)) 2>&1 | tee $(2)/synth.log
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,main,$(SYNTH_DIR))

$(SYNTH_UNITS): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,units,$(@D))

# Place and route
PNR_TOOL = laypnr
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR = laypnr -no_init -no_splash -exit
# Checks that read a layout database run on four threads
PNR_CHECK = $(PNR) -threads 4
# Settings of the placement tool's own for the engineering change's setup repair, and the
# snapshots that let the route stage go back to its best repair round
export PNR_REPAIR_HOOK = tools/pnr_repair_hook.tcl
export ROUTE_ROUND_HOOK = tools/pnr_round_hook.tcl

# Simulation
SIM_TOOL = poppy
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM = poppy

# Equivalence
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real build folder with the netlists one level down.
EQUIV_TOOL = eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_ROOT := $(realpath build)
EQUIV_THREADS ?= 8
# An x that the reference holds may take any value where its findings name one.
equiv_x = $(if $(shell grep -sE '^(x|undriven|full_case|parallel_case) ' $(1)/reference/$(DESIGN_TOP).found),dont_care,free)
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIB_FILES = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
comma := ,
EQUIV_LIB = $(subst ' ','$(comma) ',$(foreach file,$(EQUIV_LIB_FILES),'$(file)'))

define equivalence_job
input_paths:
  - ['$(4)/reference/$(DESIGN_TOP).v', '$(4)/reference/$(DESIGN_TOP).v.boxes']
  - ['$(1)', '$(4)/reference/$(DESIGN_TOP).v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(EQUIV_LIB)]
mode: replace
golden_x: $(3)
coarse_cells: true
clock: ['core_clk', 'sample_clk']
control_rule: off
reset: {core_rst_n: 0, sample_rst_n: 0}
reset_cycles: 3
hints: ['$(4)/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: 1200
report_json: $(2)/report.json
endef
# The rule serves every synthesis folder, each against its own reference.
build/%/equiv/report.json: build/%/$(DESIGN_TOP).v
	$(shell mkdir -p $(@D))
	$(file > $(@D)/job.yaml,$(call equivalence_job,$*/$(DESIGN_TOP).v,$*/equiv,$(call equiv_x,build/$*),$*))
	@echo "equivalence: synthesized netlist build/$*/$(DESIGN_TOP).v against the RTL"
	set -o pipefail; cd $(EQUIV_ROOT) && eqcheck --config $*/equiv/job.yaml 2>&1 | tee $*/equiv/equiv.log

# Equivalence of the final netlist
# The final netlist is proved equal to the synthesized netlist register by register, and that
# netlist equal to the RTL by make equiv, so together they prove the final netlist equal to the
# RTL. A direct job against the RTL's reference ran out of a 1500 s budget with 734 points open.
# The routed netlist holds the scan chains, so scan_en is held low and the scan outputs are taken
# off copies of both netlists. The final netlist must match the checksum that its stage log
# recorded, which catches a copy taken while a later stage rewrites the folder.
EQUIV_FINAL_DIR ?= build/equiv-final
EQUIV_FINAL = $(patsubst build/%,%,$(EQUIV_FINAL_DIR))
EQUIV_FINAL_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_TOP).v
# Synthesis folder whose netlist the final netlist is compared with
EQUIV_FINAL_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIV_FINAL_SYNTH = $(patsubst build/%,%,$(EQUIV_FINAL_SYNTH_DIR))
EQUIV_FINAL_LOG ?= $(dir $(EQUIV_FINAL_NETLIST))final.log
SCAN_OUTPUTS = scan_out

# Spare flops
# The spare flops of the final netlist have no partner in the synthesized netlist. The checker's
# own way to leave them unpaired (unread: spare) is refused beside registers: paired, since it
# needs free registers and every register reset. The job therefore reads a copy without the unused
# spare flops. tools/remove_spares.py removes a flop only where its Q reaches nothing but scan data
# inputs and scan_out, which nothing reads while scan_en is held at 0, and ties that Q net low.
# Every spare flop must be unread.

define equivalence_final_job
input_paths:
  - ['$(EQUIV_FINAL)/synthesized/$(DESIGN_TOP).v', '$(EQUIV_FINAL_SYNTH)/reference/$(DESIGN_TOP).v.boxes']
  - ['$(EQUIV_FINAL)/final/$(DESIGN_TOP).v', '$(EQUIV_FINAL_SYNTH)/reference/$(DESIGN_TOP).v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(EQUIV_LIB)]
registers: paired
coarse_cells: false
clock: ['core_clk', 'sample_clk']
control_rule: off
constants: {scan_en: 0}
threads: $(EQUIV_THREADS)
budget_wall_s: 900
report_json: $(EQUIV_FINAL)/report.json
endef

equiv-final: $(EQUIV_FINAL_SYNTH_DIR)/equiv/report.json
	@test -n "$(EQUIV_ROOT)" || { echo "equivalence: FAIL, no build folder"; exit 1; }
	@grep -qE '"exit_code": ?0[,}]' $< || { echo "equivalence: FAIL, $< does not show a proof"; exit 1; }
	@echo "equivalence: synthesized netlist equal to the RTL, $<"
	@echo "equivalence: final netlist $(EQUIV_FINAL_NETLIST) against the synthesized netlist"
	@recorded=$$(sed -nE 's|^wrote .*/$(DESIGN_TOP)\.v sha256=([0-9a-f]+) .*|\1|p' $(EQUIV_FINAL_LOG) | tail -1); \
	  actual=$$(sha256sum < $(EQUIV_FINAL_NETLIST) | cut -d' ' -f1); \
	  if [ -z "$$recorded" ] || [ "$$recorded" != "$$actual" ]; then \
	    echo "equivalence: FAIL, $(EQUIV_FINAL_NETLIST) is $${actual:-missing}, $(EQUIV_FINAL_LOG) recorded $${recorded:-nothing}"; \
	    exit 1; fi; \
	  echo "equivalence: final netlist sha256 $$actual, as its stage log recorded"
	@mkdir -p $(EQUIV_FINAL_DIR)/synthesized $(EQUIV_FINAL_DIR)/final
	@rm -f $(EQUIV_FINAL_DIR)/report.json
	$(PYTHON) tools/remove_outputs.py --netlist $(EQUIV_FINAL_SYNTH_DIR)/$(DESIGN_TOP).v --top $(DESIGN_TOP) \
	  $(foreach port,$(SCAN_OUTPUTS),--port $(port)) --out $(EQUIV_FINAL_DIR)/synthesized/$(DESIGN_TOP).v
	@test -n "$(SPARE_PREFIX)" || { echo "equivalence: FAIL, SPARE_PREFIX is not set"; exit 1; }
	@mkdir -p $(EQUIV_FINAL_DIR)/spares
	$(PYTHON) tools/remove_spares.py --netlist $(EQUIV_FINAL_NETLIST) --top $(DESIGN_TOP) --prefix $(SPARE_PREFIX) \
	  $(foreach port,$(SCAN_OUTPUTS),--scan-port $(port)) --out $(EQUIV_FINAL_DIR)/spares/$(DESIGN_TOP).v
	$(PYTHON) tools/remove_outputs.py --netlist $(EQUIV_FINAL_DIR)/spares/$(DESIGN_TOP).v --top $(DESIGN_TOP) \
	  $(foreach port,$(SCAN_OUTPUTS),--port $(port)) --out $(EQUIV_FINAL_DIR)/final/$(DESIGN_TOP).v
	$(shell mkdir -p $(EQUIV_FINAL_DIR))
	$(file > $(EQUIV_FINAL_DIR)/job.yaml,$(equivalence_final_job))
	set -o pipefail; cd $(EQUIV_ROOT) && eqcheck --config $(EQUIV_FINAL)/job.yaml 2>&1 | tee $(EQUIV_FINAL)/equiv.log

# Equivalence of the release RTL against an earlier release, unit by unit
EQUIV_BASELINE ?= 2a1cbc8

equiv-release:
	@test -n "$(EQUIV_ROOT)" || { echo "equiv-release: FAIL, no build folder"; exit 1; }
	python3 tools/equiv_release.py --baseline $(EQUIV_BASELINE) --out $(EQUIV_ROOT)/equiv-release

.PHONY: equiv-release

# Equivalence of the folded RTL with release 1.4
# The folded RTL of commit EQUIV_FOLD_COMMIT is synthesized with its own script and constraints,
# and its netlist is proved equal to its own RTL and to release 1.4's patched RTL, which make
# eco-patch writes at commit EQUIV_FOLD_REFERENCE. Both come from the history, so the proof does
# not follow later changes of the checkout.
EQUIV_FOLD_REFERENCE ?= 6753113
EQUIV_FOLD_COMMIT ?= bd3dda1
EQUIV_FOLD_DIR ?= $(EQUIV_ROOT)/equiv-fold

.PHONY: equiv-fold
equiv-fold:
	@test -n "$(EQUIV_ROOT)" || { echo "equiv-fold: FAIL, no build folder"; exit 1; }
	python3 tools/equiv_fold.py --reference $(EQUIV_FOLD_REFERENCE) --fold $(EQUIV_FOLD_COMMIT) \
	  --out $(EQUIV_FOLD_DIR) $(EQUIV_FOLD_FLAGS)
