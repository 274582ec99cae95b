# Physical flow settings

# Design and kit
export DESIGN_NAME = fsync
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8
export SYNTH_NETLIST_FILES ?= build/synth/fsync.v
export SDC_FILE ?= constraints/func.sdc
export REGFILE_INSTANCE = u_estimator.u_regfile

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELLS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(cell).lef)
export SLOW_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(cell)_fast_1p32V_m55C.lib)
export PLACE_SITE = CoreSite
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*

# Wire parasitics, the kit's fit for Metal2 to Metal5 (library units per um)
export LAYER_RC = Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04 \
  Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05
export SIGNAL_WIRE_RC_LAYERS = Metal2 Metal3
export CLOCK_WIRE_RC_LAYERS = Metal4 Metal5

DESIGN_VARS = DESIGN_NAME PLATFORM NUM_CORES REGFILE_INSTANCE TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES \
  FAST_LIB_FILES PLACE_SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS LAYER_RC \
  SIGNAL_WIRE_RC_LAYERS CLOCK_WIRE_RC_LAYERS

# Floorplan
# Outline frozen at release 2.0's RTL freeze, as derived from that netlist after the scan swap with
# the planned spare modules and the macros at 62% and 1.25:1. Emptied, DIE_AREA and CORE_AREA let
# the floorplan derive them again.
export DIE_AREA = 0 0 2635.20 2116.80
export CORE_AREA = 10.08 11.34 2625.12 2105.46
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1.25
export CORE_MARGIN = 10.08 11.34
export SPARE_MODULES_PLANNED = 104
export MACRO_PLACE_HALO = 10 10
export MACRO_ROW_GAP = 40

# Macro arrangement
# The rows stay whole (rows), and the pilot and Gram rows leave 200 um between their macros, so that
# the nets between the bands pass the Gram rows in the middle rather than round their ends. Split
# rows (split), with each macro at the core's west or east edge, and rows pushed to the east edge
# (east) were tried and not kept (Floorplan for release 1.1). POCKET_MAX_DENSITY limits the band N
# pockets under the pilot macros of split rows.
export MACRO_ARRANGEMENT = rows
export GRAM_ROW_GAP = 200
export POCKET_MAX_DENSITY = 25
export HISTORY_ROW_EAST_SPACE = 120
export HISTORY_ROW_WEST_SPACE = 240
export BAND_N_MIN_HEIGHT = 79
export BAND_S_MIN_HEIGHT = 120
export BAND_EDGE_MARGIN = 4
# Band heights N and S follow the cells. Set, they freeze the macro rows where they stand.
export BAND_HEIGHTS =
export REGION_MAX_DENSITY = 65
export REGION_N_CELLS = u_pilot* *u_farrow*
export REGION_S_CELLS = u_frontend* u_history* u_sample_history* u_reset*

# Placement regions
# Held to regions, the units lengthened the wire by 10 to 40% and setup missed after routing, with
# whole rows (run T) and with split rows, and a register file held at the centre of band C cost
# 0.6 ns, so the flow leaves the units free. With BAND_FENCES = 1, FENCE_UNITS names the units held.
# Each Gram bank feeds two lanes, which are held in front of its pins with their share of the lane
# feed ({lane} stands for the lane number), and lane feed registers that no pattern names follow
# the lane they drive.
export BAND_FENCES = 0
export FENCE_DENSITY = 60
export FENCE_UNITS = lanes regfile update east
export FENCE_LANE_CELLS = u_estimator.g_lane[{lane}].* u_estimator.u_lane_feed.g_taps[{lane}].* \
  u_estimator.u_lane_feed.*_line[{lane}][*
export FENCE_FOLLOW_CELLS = u_estimator.u_lane_feed.*
export FENCE_REGFILE_CELLS = $(REGFILE_INSTANCE)/*
export FENCE_UPDATE_CELLS = u_estimator.u_update_unit.*
export FENCE_EAST_CELLS = u_estimator.u_sequencer.* u_estimator.u_result_pack.*
export FENCE_FARROW_CELLS = u_estimator.u_farrow.*
export FENCE_BANDS = N S
export MAKE_TRACKS = Metal1 0.48 0.42 Metal2 0.48 0.42 Metal3 0.48 0.42 Metal4 0.48 0.42 \
  Metal5 0.48 0.42 TopMetal1 2.28 2.28 TopMetal2 4.0 4.0

# Spare cells
# A module on each grid point holds the cells that a metal-only change most often needs, with two
# scan flops that join the core_clk chains. Gate inputs and flop data are tied low and the flops'
# resets high, at most SPARE_TIE_FANOUT loads a tie cell (the library's fanout limit). The grid has
# SPARE_COLUMNS columns across the core, SPARE_BAND_ROWS rows in each band and one along each macro
# slab, where a module keeps clear of the macros' halos and the Gram gaps.
export SPARE_PREFIX = spare_
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_FLOPS = 2
export SPARE_GATES = nand2:sg13g2_nand2_1 nor2:sg13g2_nor2_1 xor2:sg13g2_xor2_1 aoi21:sg13g2_a21oi_1 \
  oai21:sg13g2_o21ai_1 inv0:sg13g2_inv_1 inv1:sg13g2_inv_1 buf:sg13g2_buf_4 mux2:sg13g2_mux2_1 diode:sg13g2_antennanp
export SPARE_TIE_FANOUT = 8
export SPARE_COLUMNS = 11
export SPARE_BAND_ROWS = S 1 C 6 N 1

SPARE_VARS = SPARE_PREFIX SPARE_FLOP SPARE_FLOPS SPARE_GATES SPARE_TIE_FANOUT SPARE_COLUMNS SPARE_BAND_ROWS

FLOORPLAN_VARS = $(SPARE_VARS) DIE_AREA CORE_AREA CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN SPARE_MODULES_PLANNED MACRO_ARRANGEMENT MACRO_PLACE_HALO MACRO_ROW_GAP GRAM_ROW_GAP POCKET_MAX_DENSITY \
  HISTORY_ROW_EAST_SPACE HISTORY_ROW_WEST_SPACE BAND_N_MIN_HEIGHT BAND_S_MIN_HEIGHT BAND_EDGE_MARGIN BAND_HEIGHTS \
  REGION_MAX_DENSITY REGION_N_CELLS REGION_S_CELLS BAND_FENCES FENCE_DENSITY FENCE_LANE_CELLS \
  FENCE_FOLLOW_CELLS FENCE_UNITS FENCE_REGFILE_CELLS FENCE_UPDATE_CELLS FENCE_EAST_CELLS FENCE_FARROW_CELLS FENCE_BANDS MAKE_TRACKS IO_PLACER_H IO_PLACER_V PIN_PITCH \
  CORE_CLOCK_PIN_REACH SCAN_FLOP_MAP

# Pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PIN_PITCH = 5.04
export CORE_CLOCK_PIN_REACH = 450

# Scan
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk sample_clk
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_OUT_BUFFER = sg13g2_buf_2
export SCAN_ASYNC_INPUTS = core_rst_n sample_rst_n

SCAN_VARS = SCAN_FLOP_MAP SCAN_CHAIN_CLOCKS SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_OUT_BUFFER \
  SCAN_ASYNC_INPUTS

# Power grid
export PDN_RAIL_WIDTH = 0.44
export PDN_TM1_WIDTH = 2.2
export PDN_TM1_PITCH = 75.6
export PDN_TM1_OFFSET = 13.6
export PDN_MACRO_M5_WIDTH = 1.8
export PDN_MACRO_M5_PITCH = 12.0
export PDN_MACRO_HALO = 2.0

PDN_VARS = PDN_RAIL_WIDTH PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM1_OFFSET PDN_MACRO_M5_WIDTH \
  PDN_MACRO_M5_PITCH PDN_MACRO_HALO

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export OR_SEED = 1
export SETUP_SLACK_MARGIN = 0.2
export MAX_WIRE_LENGTH = 400
export TIE_SEPARATION = 1
export TNS_END_PERCENT = 100
export REPORT_PATH_COUNT = 10
export PLACE_WNS_LIMIT_PCT = 5

PLACE_VARS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN OR_SEED SETUP_SLACK_MARGIN MAX_WIRE_LENGTH \
  TIE_SEPARATION \
  TNS_END_PERCENT REPORT_PATH_COUNT PLACE_WNS_LIMIT_PCT

# Clock tree
export CTS_TRUNK_BUFFER = sg13g2_buf_16
export CTS_TRUNK_BUFFER_DISTANCE = 500
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export HOLD_SLACK_MARGIN = 0.1
# SRAM clock pins ahead of their read registers, and the estimate of the pin's own buffer with its wire
export SRAM_CLOCK_OFFSET = 0.25
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_BUFFER_DELAY = 0.12

CTS_VARS = SRAM_CLOCK_OFFSET SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFER_DELAY SPARE_PREFIX CTS_TRUNK_BUFFER CTS_TRUNK_BUFFER_DISTANCE CTS_CLUSTER_SIZE CTS_MAX_SKEW HOLD_SLACK_MARGIN \
  SETUP_SLACK_MARGIN TNS_END_PERCENT REPORT_PATH_COUNT SCAN_ENABLE

# Routing
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.3 Metal4-Metal5 0.1
export ROUTE_WNS_LIMIT = -1.0
export ROUTE_REPAIR_ROUNDS = 6
# Rounds go on to zero slack, because detailed routing and extraction took about 0.08 ns off the
# worst path after the global routes (-0.042 to -0.120 ns with rounds stopped at -0.10 ns)
export ROUTE_WNS_TARGET = 0.0
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Setup endpoints below this slack are written with their paths, for the sort by class
export ENDPOINT_REPORT_SLACK = 0.10

ROUTE_VARS = ENDPOINT_REPORT_SLACK ECO_LATE_CAP_SCALE ECO_EARLY_CAP_SCALE LAYER_RC ANTENNA_DIODE ANTENNA_RATIO_MARGIN FILL_CELLS RCX_RULES REPORT_PATH_COUNT ROUTE_LAYER_ADJUSTMENTS ROUTE_WNS_LIMIT \
  ROUTE_REPAIR_ROUNDS ROUTE_WNS_TARGET CAP_MARGIN SLEW_MARGIN \
  SETUP_SLACK_MARGIN TNS_END_PERCENT HOLD_SLACK_MARGIN

# Engineering change
# Register clock pins over 0.2 ns of slew at the slow corner are taken as over sign-off's 150 ps at
# the typical corner, which reads 1.3 to 2 times less on these pins. Setup is repaired to 0.15 ns
# on the route stage's extraction, because sign-off's maximum RC read a path with a long net 0.12 ns
# worse than the flow.
export ECO_LATE_CAP_SCALE = 1.12
export ECO_EARLY_CAP_SCALE = 0.88
export ECO_LONG_WIRE = 1000
export ECO_CONSTANT_WIRE = 400
export ECO_CONSTANT_BUFFER = sg13g2_buf_4
export ECO_CLOCK_SLEW = 0.2
export ECO_CLOCK_SPLIT_GAP = 40
export ECO_CLOCK_BUFFER = sg13g2_buf_8
export ECO_CLOCK_REPEATER = sg13g2_buf_4
export ECO_CAP_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 0.15
export ECO_SETUP_MOVES = size,buffer
export ECO_HOLD_MARGIN = 0.02
export ECO_SKEW_BUFFER = sg13g2_buf_2
export ECO_SKEW_AFTER = 0.2
export ECO_SKEW_HOLD = 0.15
export ECO_SKEW_SPREAD = 0.3
export ECO_SRAM_OFFSET_MAX = 0.30
export ECO_SRAM_DELAY_BUFFER = sg13g2_buf_2

ECO_VARS = SPARE_PREFIX ECO_LATE_CAP_SCALE ECO_EARLY_CAP_SCALE ECO_LONG_WIRE ECO_CONSTANT_WIRE ECO_CONSTANT_BUFFER ECO_CLOCK_SLEW ECO_CLOCK_SPLIT_GAP ECO_CLOCK_BUFFER ECO_CLOCK_REPEATER ECO_CAP_MARGIN \
  ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_SETUP_MOVES ECO_HOLD_MARGIN ECO_SKEW_BUFFER ECO_SKEW_AFTER ECO_SKEW_HOLD ECO_SKEW_SPREAD ECO_SRAM_OFFSET_MAX ECO_SRAM_DELAY_BUFFER \
  FILL_CELLS RCX_RULES REPORT_PATH_COUNT

# Final views
export KIT_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach cell,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/gds/$(cell).gds)
export KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

FINAL_VARS = FILL_CELLS KIT_GDS KIT_LAYER_MAP

# Chip supply straps on TopMetal2, east-west, one of each net in every 200 um
CHIP_STRAP_PITCH = 200
CHIP_VDD_STRAP_FIRST = 100
CHIP_VSS_STRAP_FIRST = 200
