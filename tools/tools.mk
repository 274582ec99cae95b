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
	  $(SYNTH_SDC) $(1) $(RTL_FILES) 2>&1 | tee $(2)/synth.log
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,main,$(SYNTH_DIR))

$(SYNTH_UNITS): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,units,$(@D))

# Place and route
PNR_TOOL = laypnr
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR = laypnr -no_init -no_splash -exit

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
EQUIV_SYNTH = $(patsubst build/%,%,$(SYNTH_DIR))
# An x that the reference holds may take any value where its findings name one.
EQUIV_X = $(if $(shell grep -sE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/reference/$(DESIGN_TOP).found),dont_care,free)
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIB = '$(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', \
  '$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib', \
  '$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib'

define equivalence_job
input_paths:
  - ['$(EQUIV_SYNTH)/reference/$(DESIGN_TOP).v', '$(EQUIV_SYNTH)/reference/$(DESIGN_TOP).v.boxes']
  - ['$(1)', '$(EQUIV_SYNTH)/reference/$(DESIGN_TOP).v.boxes']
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
hints: ['$(EQUIV_SYNTH)/stages']
threads: 8
budget_wall_s: 1200
report_json: $(2)/report.json
endef
$(SYNTH_DIR)/equiv/report.json: $(SYNTH_NETLIST)
	$(shell mkdir -p $(@D))
	$(file > $(@D)/job.yaml,$(call equivalence_job,$(EQUIV_SYNTH)/$(DESIGN_TOP).v,$(EQUIV_SYNTH)/equiv,$(EQUIV_X)))
	@echo "equivalence: synthesized netlist against the RTL"
	set -o pipefail; cd $(EQUIV_ROOT) && eqcheck --config $(EQUIV_SYNTH)/equiv/job.yaml 2>&1 | tee $(EQUIV_SYNTH)/equiv/equiv.log
