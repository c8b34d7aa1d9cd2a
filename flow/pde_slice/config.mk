# pde_slice flow settings

# Paths
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# Reports
export SKIP_REPORT_METRICS = 1

# Design
export PLATFORM = asap7
export DESIGN_NAME = pde_slice
export DESIGN_NICKNAME = pde_slice
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) $(FLOW_SCRIPTS)/design_files.py $(PROJECT_ROOT)/designs/pde_slice.json)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pde_slice_func.sdc
export FLOW_SCAN_EN_FREE = 1
export SLICE_MACROS = fakeram7_128x64 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries
# RVT comes first, so flops, clock buffers and synthesis take it; repair may use LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
export UNIT_REPORT = $(PROJECT_ROOT)/build/flow/pde_slice/cells_by_unit.txt
export SYNC_STAGES = $(OBJECTS_DIR)/sync_stages.txt

# Floorplan
export DIE_AREA = 0 0 210.6 194.4
export CORE_AREA = 1.08 1.08 209.52 193.32
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# Take out synthesis buffers instead of sizing without wires; the repair after placement sizes.
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.75
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 2500
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl

# Corners
# The stages from the clock tree on repair at both corners (flow.mk sets CORNERS for them).
# The SRAMs have one typical view, which serves both.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Clock tree
export PROJECT_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree's buffers and gate copies are SLVT, which took the tree stage's latest sink from 421.4
# to 329.2 ps at SS on slice run 14's placement (runs/2026-12-23-clock-budget.rst). Larger clusters
# or buffers made the SRAMs' branches later.
export CLOCK_GATE_SPLIT_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_SPLIT_SIZE = 16
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export SRAM_CLOCK_CELL = BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_GAP = $(MACRO_ROWS_HALO_X)
# The SRAM buffers sit beside the nearest leaf buffer. One level above it, as with the LVT tree,
# routed slice run 15's SRAM pins came 20 to 45 ps ahead of its registers (200.1 to 233.9 ps against
# 222.2 to 294.2 ps at SS). At the leaf's level the tree stage on run 15's placement read the SRAMs
# at 279.5 to 335.7 ps against the registers' 263.4 to 325.9 ps and the skew at 72.2 ps instead of
# 82.2 ps.
export SRAM_CLOCK_LEVELS_UP = 0
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -clk_nets core_clk_root
# Tree buffers on a net over 40 um or with more than 8 loads go one size up (cts_post.tcl)
export CTS_UPSIZE_SPAN = 40
export CTS_UPSIZE_FANOUT = 8
export CTS_UPSIZE_CELLS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Global route
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Detailed route
# Three iterations: run 8's route stopped with DRT-0206 after its fifth (runs/2026-12-21-slice-route.rst).
# The ECO's route clears what is left. A second pass of the router's whole schedule ran here up to
# run 16 (0fe500a) and cleared no violation from run 13 on, at about an hour a run.
export DETAILED_ROUTE_END_ITERATION = 3

# ECO
# Rounds on the routed slice, each timed with its extracted wires (routed_eco.tcl). Slice run 9 left
# 46 pins over the slew limit, setup at -50.9 ps and four scan ports without a buffer; in run 12 one
# round left 45 slew pins on the nets that it routed again, and one setup path at -12.5 ps, so a
# second round repairs on the first one's extraction while anything is left.
export ECO_ROUNDS = 2
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R
# No split buffers here: in slice run 18 the second round split two nets in bank_arb, and its
# reroute took a nearby flip-flop's net from 10.5 to 32.0 fF, to setup -214.6 ps and 48 slew pins
export ECO_SPLIT_BUFFER =
export ECO_NEIGHBOUR_REACH = 1.0
export ECO_ROUTE_ATTEMPTS = 4

# Route repair
# The router's whole schedule on the route stage's database (slice_route_repair.tcl)
export SLICE_ROUTE_REPAIR_END_ITERATION = 64
