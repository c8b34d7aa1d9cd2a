# pde_top flow settings

# Paths
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
SLICE_ABSTRACT = $(PROJECT_ROOT)/build/flow/pde_slice/abstract

# Reports
export SKIP_REPORT_METRICS = 1

# Design
export PLATFORM = asap7
export DESIGN_NAME = pde_top
export DESIGN_NICKNAME = pde_top
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) $(FLOW_SCRIPTS)/design_files.py $(PROJECT_ROOT)/designs/pde_top.json --hardened $(PROJECT_ROOT)/designs/pde_slice.json)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pde_top_func.sdc
export FLOW_SCAN_EN_FREE = 1
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/pde_slice.lef
# The SRAM views only let the slice's RTL files, which the list holds, be read.
export SLICE_MACROS = fakeram7_128x64 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LIBS = $(SLICE_ABSTRACT)/pde_slice_ss.lib $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries
# RVT comes first, so flops, clock buffers and synthesis take it; repair may use LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Synthesis
# The slice is a black box here, through its abstract's Liberty.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
# det_merge's output stage keeps its enables in the data path, since they follow det_tready (470 ps
# of input delay) in the same cycle and a gate's clock arrives about 160 ps before that of the port
# registers from which the input's budget counts (top run 2 missed setup there by up to 152 ps). The
# rest of det_merge is gated from registered enables (review finding R11). Leaving pix_in's port
# registers ungated made the top's placement worse, not better (runs/2026-12-21-top-pix-in.rst).
export CLOCK_GATE_UNGATED = *det_merge*/out_record* *det_merge*/east_read* *det_merge*/east_count* \
  *det_merge*/det_t* *det_merge*/freed*
export UNIT_REPORT = $(PROJECT_ROOT)/build/flow/pde_top/cells_by_unit.txt
export SYNC_STAGES = $(OBJECTS_DIR)/sync_stages.txt

# Floorplan
export DIE_AREA = 0 0 890 440
export CORE_AREA = 1.08 1.08 888.92 438.92
export TOP_CHANNEL = 10.8
export TOP_STRIP = 40.5
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 1 1
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_keepouts.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
# Registers of the stream outputs, and det_merge's output stage, whose enables follow det_tready
# (470 ps of input delay), held beside their pins for global placement (top_port_cells.tcl) and
# freed after it (top_scan_stitch.tcl). pix_tready's register stays held although it missed setup by
# 111 ps after global route in top run 3: with it free, pix_in's logic moved and global route's repair
# stalled at -158 ps on stripe_dist's route_targets, with 194 endpoints failing (top run 4's first try).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_port_cells.tcl
export TOP_PORT_REGISTER_OUTPUTS = det_tdata* det_tvalid det_tlast pix_tready
export TOP_PORT_STAGE_PIN = det_tready
export TOP_PORT_STAGE_REGISTERS = u_det_merge/east_read* u_det_merge/east_count* u_det_merge/out_record* u_det_merge/det_t* u_det_merge/freed*
export TOP_PORT_ANCHOR_WIDTH = 12
# Pairs of a late input and an output whose held register it reaches through logic; that logic is
# held beside the register too
export TOP_PORT_CONES = pix_tvalid pix_tready
export TOP_MIDDLE_REGISTERS = u_reset_sync/slice_rst_n*
export SCAN_CHAINS = 33
export SCAN_MAX_LENGTH = 2500
export SLICE_CHAINS = 4
export SLICE_CHAIN_REPORT = $(PROJECT_ROOT)/build/flow/pde_slice/reports/asap7/pde_slice/base/scan_chains.txt
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# Repair buffers nets from the north pins down the middle channel, which holds no logic, so
# legalising may move cells a whole slice height into the strip.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 700}
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl

# Corners
# The stages from the clock tree on repair at both corners (flow.mk sets CORNERS for them), each
# with the slice's view of that corner.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/pde_slice_ss.lib $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/pde_slice_ff.lib $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Clock tree
export PROJECT_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_GATE_CELL = ICGx4_ASAP7_75t_SL
export SLICE_GATE_GAP = $(MACRO_ROWS_HALO_Y)
export CLOCK_GATE_SPLIT_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_SPLIT_SIZE = 8
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
# Trunk cells in SLVT like the root and the slice gates, since trunk and gate take about half of
# the insertion budget. The trunk's wires carry a rule of five times the M6 width. Sign-off's
# extraction gives them no lower resistance than the minimum width, and the router broke each run
# into M4 and M5 jogs (13 to 20 ohm/um in top run 5), but the wide wire's spacing keeps signal wires
# off its neighbouring tracks. Top run 6 routed the trunk at the layer's own width: the jogs went
# (1,845 ohm on the port's first run, against 2,869), but coupling to neighbours took its capacitance
# from 15 to 38 fF, and the slice pins came to 408 to 455 ps at SS against run 5's 328 to 342. The
# estimate takes 0.0119 kohm/um and 0.11 fF/um, and repeaters keep each run under TOP_TRUNK_SPAN um.
# The rule's spacing is the layer's minimum: the router keeps the wide wire's own spacing from the
# technology LEF regardless, and with the wide spacing in the rule the global router stopped on a
# corrupted edge usage (GRT-0228).
export TOP_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export TOP_TRUNK_SPAN = 150
export TOP_TRUNK_NDR_WIDTH = M6 0.16 M7 0.16
export TOP_TRUNK_NDR_SPACING = M6 0.032 M7 0.032
export TOP_TRUNK_RES = 0.0119
export TOP_TRUNK_CAP = 0.11
export TOP_CLOCK_MIN_LAYER = M5
# The top's registers hang on four taps (TOP_TAP_CELL, a cell that the tree builder does not use
# itself, so that it builds below them), each gate and group buffer (TOP_GROUP_CELL) with up to
# CLOCK_GATE_SPLIT_SIZE registers. Each tap is then delayed by up to TOP_DELAY_MAX TOP_DELAY_CELL
# cells to the slice registers' mean arrival.
export TOP_TAP_CELL = BUFx6f_ASAP7_75t_SL
export TOP_GROUP_CELL = BUFx4f_ASAP7_75t_SL
export TOP_DELAY_CELL = BUFx2_ASAP7_75t_R
export TOP_DELAY_MAX = 40
export SLICE_LIB_SS = $(SLICE_ABSTRACT)/pde_slice_ss.lib
# Without -repair_clock_nets, which would buffer the trunk; top_cts_pre.tcl adds -clk_nets with
# the taps, TOP_CTS_OTHER_ROOTS and the gates and group buffers whose registers spread wider than
# TOP_DIRECT_SPAN um
export CTS_ARGS = -sink_clustering_enable \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export TOP_CTS_OTHER_ROOTS = ring_clk
export TOP_DIRECT_SPAN = 30

# Global route
# Clock nets from TOP_CLOCK_MIN_LAYER up, so that the trunk's horizontal runs take wide M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_pre.tcl
export TOP_LAYER_ADJUSTMENT = 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ECO
# Repair on the extracted wires of the routed top. The flow's own repair sees only estimated
# wires, and top run 1 left 159 pins over the slew limit and hold at -21.1 ps (FF). A second round
# repairs what the first round's own changes broke: in top run 11 its hold buffers on det_tready's
# fanout, timed on estimated wires, left setup at -24.0 ps once extracted. A round takes about an
# hour on seven threads.
export ECO_ROUNDS = 2
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R
export ECO_SPLIT_BUFFER = BUFx4f_ASAP7_75t_R
export ECO_NEIGHBOUR_REACH = 1.0
export ECO_ROUTE_ATTEMPTS = 4

# Final
# The slice's own GDS goes into the top's. M8 and M9 carry only the power mesh, and the platform
# gives them no resistance, which stops the final report's drop analysis (PSM-0021).
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/pde_slice/results/asap7/pde_slice/base/6_final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_pre.tcl
