# Physical flow of pde_slice and pde_top

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
STAGE = $(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/stage.py

# Barred cells. DFFHQx4 has no scan twin; scan flops stay out of synthesis and come in by swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE = $(FLOW_DONT_USE) SDF*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME)

# pde_slice
SLICE_WORK = $(FLOW_WORK)/pde_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/pde_slice/base
SLICE_RTL ?= $(shell $(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/design_files.py $(FLOW_ROOT)/designs/pde_slice.json)
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/pde_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  PROJECT_ROOT=$(FLOW_ROOT) VERILOG_FILES='$(SLICE_RTL)'
SLICE_CONFIG = $(FLOW_ROOT)/flow/pde_slice/config.mk
SLICE_SDC = $(FLOW_ROOT)/constraints/pde_slice_func.sdc
SCRIPTS = $(FLOW_ROOT)/flow/scripts

.PHONY: slice-synth slice-floorplan slice-place
slice-synth:
	@test -n "$(SLICE_RTL)" || { echo "flow: no RTL file list for pde_slice"; exit 1; }
	$(STAGE) --name slice-synth --stamp $(SLICE_WORK)/synth.stamp \
	  --inputs $(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONFIG)::Paths::Design::Libraries::Synthesis \
	    $(SCRIPTS)/synth.tcl $(SCRIPTS)/netlist_units.py \
	  --outputs $(SLICE_RESULTS)/1_synth.odb $(SLICE_WORK)/cells_by_unit.txt -- \
	  $(SLICE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

slice-floorplan: slice-synth
	$(STAGE) --name slice-floorplan --stamp $(SLICE_WORK)/floorplan.stamp \
	  --inputs $(SLICE_WORK)/synth.stamp $(SLICE_CONFIG)::Floorplan::Routing\ layers $(SCRIPTS)/slice_macros.tcl \
	    $(SCRIPTS)/slice_pins.tcl $(SCRIPTS)/slice_pdn.tcl $(SCRIPTS)/scan_swap.tcl \
	  --outputs $(SLICE_RESULTS)/2_floorplan.odb -- \
	  $(SLICE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan

slice-place: slice-floorplan
	$(STAGE) --name slice-place --stamp $(SLICE_WORK)/place.stamp \
	  --inputs $(SLICE_WORK)/floorplan.stamp $(SLICE_CONFIG)::Placement $(SCRIPTS)/scan_stitch.tcl \
	    $(SCRIPTS)/scan_common.tcl $(SCRIPTS)/place_repair.tcl $(SCRIPTS)/place_checks.tcl \
	  --outputs $(SLICE_RESULTS)/3_place.odb -- \
	  $(SLICE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-place

# From the clock tree on, every stage reads both corners and repairs at both
SLICE_ORFS_CORNERS = $(SLICE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='slow fast'

.PHONY: slice-cts slice-grt slice-route slice-route-repair slice-final
slice-cts: slice-place
	$(STAGE) --name slice-cts --stamp $(SLICE_WORK)/cts.stamp \
	  --inputs $(SLICE_WORK)/place.stamp $(SLICE_CONFIG)::Corners::Clock\ tree $(SLICE_SDC) \
	    $(SCRIPTS)/clock_common.tcl $(SCRIPTS)/cts_pre.tcl $(SCRIPTS)/cts_post.tcl \
	  --outputs $(SLICE_RESULTS)/4_cts.odb -- \
	  $(SLICE_ORFS_CORNERS) do-cts

slice-grt: slice-cts
	$(STAGE) --name slice-grt --stamp $(SLICE_WORK)/grt.stamp \
	  --inputs $(SLICE_WORK)/cts.stamp $(SLICE_CONFIG)::Global\ route \
	  --outputs $(SLICE_RESULTS)/5_1_grt.odb -- \
	  $(SLICE_ORFS_CORNERS) do-grt

slice-route: slice-grt
	$(STAGE) --name slice-route --stamp $(SLICE_WORK)/route.stamp \
	  --inputs $(SLICE_WORK)/grt.stamp $(SLICE_CONFIG)::Detailed\ route \
	  --outputs $(SLICE_RESULTS)/5_route.odb -- \
	  $(SLICE_ORFS_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Trial: the router again with its whole schedule on the route stage's database, then fill, into
# a database of its own (runs/2026-12-21-slice-route.rst); the final stage does not read it yet
slice-route-repair: slice-route
	$(STAGE) --name slice-route-repair --stamp $(SLICE_WORK)/route_repair.stamp \
	  --inputs $(SLICE_WORK)/route.stamp $(SLICE_CONFIG)::Route\ repair $(SCRIPTS)/slice_route_repair.tcl \
	  --outputs $(SLICE_RESULTS)/5_2_route_repair.odb $(SLICE_RESULTS)/5_route_repair.odb -- \
	  $(SLICE_ORFS_CORNERS) RUN_SCRIPT=$(SCRIPTS)/slice_route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair run

# Repair slew, setup and hold on the extracted routed slice, as for the top (top-eco)
.PHONY: slice-eco
slice-eco: slice-route
	$(STAGE) --name slice-eco --stamp $(SLICE_WORK)/eco.stamp \
	  --inputs $(SLICE_WORK)/route.stamp $(SLICE_CONFIG)::ECO $(SCRIPTS)/routed_eco.tcl $(SCRIPTS)/routed_extract.tcl \
	  --outputs $(SLICE_RESULTS)/5_route.odb -- \
	  $(SLICE_ORFS_CORNERS) RUN_SCRIPT=$(SCRIPTS)/routed_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

# Move the buffers that drive the pins the ECO left over the slew limit to their loads, routing only
# their nets again (driver_move.tcl); without such pins it leaves the database as it is
.PHONY: slice-move
slice-move: slice-eco
	$(STAGE) --name slice-move --stamp $(SLICE_WORK)/move.stamp \
	  --inputs $(SLICE_WORK)/eco.stamp $(SLICE_CONFIG)::ECO $(SCRIPTS)/driver_move.tcl $(SCRIPTS)/routed_extract.tcl \
	  --outputs $(SLICE_RESULTS)/5_route.odb -- \
	  $(SLICE_ORFS_CORNERS) RUN_SCRIPT=$(SCRIPTS)/driver_move.tcl RUN_LOG_NAME_STEM=5_5_move_driver run

slice-final: slice-move
	$(STAGE) --name slice-final --stamp $(SLICE_WORK)/final.stamp \
	  --inputs $(SLICE_WORK)/move.stamp \
	  --outputs $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds -- \
	  $(SLICE_ORFS_CORNERS) do-finish do-gds

# Slice abstract: LEF and one Liberty view a corner, each corner in a session of its own
# The top can start from the placed slice or the slice with its tree (SLICE_ABSTRACT_FROM = place
# or cts); its sign-off takes the routed slice (final).
SLICE_ABSTRACT = $(SLICE_WORK)/abstract
SLICE_ABSTRACT_FROM ?= final
SLICE_ABSTRACT_STAGE = $(if $(filter final,$(SLICE_ABSTRACT_FROM)),6_final,$(if $(filter cts,$(SLICE_ABSTRACT_FROM)),4_cts,3_place))
.PHONY: slice-abstract
slice-abstract: slice-$(SLICE_ABSTRACT_FROM)
	$(STAGE) --name slice-abstract --stamp $(SLICE_WORK)/abstract.stamp \
	  --inputs $(SLICE_WORK)/$(SLICE_ABSTRACT_FROM).stamp $(SLICE_SDC) $(SCRIPTS)/slice_abstract.tcl \
	  --outputs $(SLICE_ABSTRACT)/pde_slice.lef $(SLICE_ABSTRACT)/pde_slice_ss.lib \
	    $(SLICE_ABSTRACT)/pde_slice_tt.lib $(SLICE_ABSTRACT)/pde_slice_ff.lib -- \
	  $(FLOW_PYTHON) $(SCRIPTS)/each.py --vary ABSTRACT_CORNER WC TC BC -- \
	  $(SLICE_ORFS) ABSTRACT_DIR=$(SLICE_ABSTRACT) ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) RUN_SCRIPT=$(SCRIPTS)/slice_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract run

# The routed slice's views, which the top's ECO, its final stage, its sign-off and its metrics read,
# whichever stage the top was placed and routed on: the tree stage's views carry more clock latency
# than the routed slice's, which can hide hold misses at the top ('signoff help closing')
SLICE_VIEWS_FINAL = $(SLICE_WORK)/abstract_final
# The top's ECO reads these by content, so a slice run again to the same views leaves it up to
# date; the final stage, which merges the slice's GDS, follows the slice's own stages
SLICE_VIEWS_FINAL_FILES = $(addprefix $(SLICE_VIEWS_FINAL)/,pde_slice.lef pde_slice_ss.lib pde_slice_tt.lib pde_slice_ff.lib)
.PHONY: slice-views-final
slice-views-final: slice-final
	$(STAGE) --name slice-views-final --stamp $(SLICE_WORK)/views_final.stamp \
	  --inputs $(SLICE_WORK)/final.stamp $(SLICE_SDC) $(SCRIPTS)/slice_abstract.tcl \
	  --outputs $(SLICE_VIEWS_FINAL)/pde_slice.lef $(SLICE_VIEWS_FINAL)/pde_slice_ss.lib \
	    $(SLICE_VIEWS_FINAL)/pde_slice_tt.lib $(SLICE_VIEWS_FINAL)/pde_slice_ff.lib -- \
	  $(FLOW_PYTHON) $(SCRIPTS)/each.py --vary ABSTRACT_CORNER WC TC BC -- \
	  $(SLICE_ORFS) ABSTRACT_DIR=$(SLICE_VIEWS_FINAL) ABSTRACT_STAGE=6_final RUN_SCRIPT=$(SCRIPTS)/slice_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_final run

# pde_top
TOP_WORK = $(FLOW_WORK)/pde_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/pde_top/base
TOP_RTL ?= $(shell $(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/design_files.py $(FLOW_ROOT)/designs/pde_top.json --hardened $(FLOW_ROOT)/designs/pde_slice.json)
# The top's own thread count lets a trial of it run beside the slice
TOP_FLOW_THREADS ?= $(FLOW_THREADS)
TOP_ORFS = $(ORFS) NUM_CORES=$(TOP_FLOW_THREADS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/pde_top/config.mk WORK_HOME=$(TOP_WORK) \
  PROJECT_ROOT=$(FLOW_ROOT) VERILOG_FILES='$(TOP_RTL)'
TOP_CONFIG = $(FLOW_ROOT)/flow/pde_top/config.mk
TOP_SDC = $(FLOW_ROOT)/constraints/pde_top_func.sdc

.PHONY: top-synth top-floorplan top-place
top-synth: slice-abstract
	@test -n "$(TOP_RTL)" || { echo "flow: no RTL file list for pde_top"; exit 1; }
	$(STAGE) --name top-synth --stamp $(TOP_WORK)/synth.stamp \
	  --inputs $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG)::Paths::Design::Libraries::Synthesis \
	    $(SCRIPTS)/synth.tcl $(SCRIPTS)/netlist_units.py $(SLICE_WORK)/abstract.stamp \
	  --outputs $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/cells_by_unit.txt -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAGE) --name top-floorplan --stamp $(TOP_WORK)/floorplan.stamp \
	  --inputs $(TOP_WORK)/synth.stamp $(TOP_CONFIG)::Floorplan::Routing\ layers $(SCRIPTS)/top_macros.tcl \
	    $(SCRIPTS)/top_keepouts.tcl \
	    $(SCRIPTS)/top_pins.tcl $(SCRIPTS)/top_pdn.tcl $(SCRIPTS)/scan_swap.tcl \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan

top-place: top-floorplan
	$(STAGE) --name top-place --stamp $(TOP_WORK)/place.stamp \
	  --inputs $(TOP_WORK)/floorplan.stamp $(TOP_CONFIG)::Placement $(SCRIPTS)/top_port_cells.tcl $(SCRIPTS)/top_scan_stitch.tcl \
	    $(SCRIPTS)/scan_common.tcl $(SCRIPTS)/place_repair.tcl $(SCRIPTS)/place_checks.tcl \
	  --outputs $(TOP_RESULTS)/3_place.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-place

TOP_ORFS_CORNERS = $(TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='slow fast'

.PHONY: top-cts top-grt top-route top-final
top-cts: top-place
	$(STAGE) --name top-cts --stamp $(TOP_WORK)/cts.stamp \
	  --inputs $(TOP_WORK)/place.stamp $(TOP_CONFIG)::Corners::Clock\ tree $(TOP_SDC) \
	    $(SCRIPTS)/clock_common.tcl $(SCRIPTS)/top_cts_pre.tcl $(SCRIPTS)/top_cts_post.tcl \
	  --outputs $(TOP_RESULTS)/4_cts.odb -- \
	  $(TOP_ORFS_CORNERS) do-cts

top-grt: top-cts
	$(STAGE) --name top-grt --stamp $(TOP_WORK)/grt.stamp \
	  --inputs $(TOP_WORK)/cts.stamp $(TOP_CONFIG)::Global\ route $(SCRIPTS)/top_grt_pre.tcl \
	  --outputs $(TOP_RESULTS)/5_1_grt.odb -- \
	  $(TOP_ORFS_CORNERS) do-grt

top-route: top-grt
	$(STAGE) --name top-route --stamp $(TOP_WORK)/route.stamp \
	  --inputs $(TOP_WORK)/grt.stamp \
	  --outputs $(TOP_RESULTS)/5_route.odb -- \
	  $(TOP_ORFS_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair slew, setup and hold on the extracted routed top, with the routed slice's views, route the
# touched nets again and fill; the result replaces the route stage's copy of its filled database.
# The ECO has its own fixed thread count, since it runs once the slice is routed and its result
# depends on the count.
TOP_ECO_THREADS ?= 14
.PHONY: top-eco
top-eco: top-route slice-views-final
	$(STAGE) --name top-eco --stamp $(TOP_WORK)/eco.stamp \
	  --inputs $(TOP_WORK)/route.stamp $(TOP_CONFIG)::ECO $(SCRIPTS)/routed_eco.tcl $(SCRIPTS)/routed_extract.tcl \
	    $(SLICE_VIEWS_FINAL_FILES) \
	  --outputs $(TOP_RESULTS)/5_route.odb -- \
	  $(TOP_ORFS_CORNERS) NUM_CORES=$(TOP_ECO_THREADS) SLICE_ABSTRACT=$(SLICE_VIEWS_FINAL) RUN_SCRIPT=$(SCRIPTS)/routed_eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco run

# The bump feed points are written again whenever the floorplan changes, for sign-off's drop analysis
top-final: top-eco flow/pde_top/bumps.toml
	$(STAGE) --name top-final --stamp $(TOP_WORK)/final.stamp \
	  --inputs $(TOP_WORK)/eco.stamp $(TOP_CONFIG)::Final $(SCRIPTS)/top_final_pre.tcl \
	    $(SLICE_WORK)/views_final.stamp \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds -- \
	  $(TOP_ORFS_CORNERS) SLICE_ABSTRACT=$(SLICE_VIEWS_FINAL) do-finish do-gds

# Pictures and path reports of the placed levels
.PHONY: slice-image top-image slice-final-image top-final-image slice-paths top-paths
# Pictures of the routed levels, with their wires
slice-final-image: slice-final
	IMAGE_ODB=$(SLICE_RESULTS)/6_final.odb IMAGE_PNG=$(SLICE_WORK)/final.png IMAGE_WIDTH=900 IMAGE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(SCRIPTS)/layout_image.tcl

top-final-image: top-final
	IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(TOP_WORK)/final.png IMAGE_WIDTH=1200 IMAGE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(SCRIPTS)/layout_image.tcl

slice-image: slice-place
	IMAGE_ODB=$(SLICE_RESULTS)/3_place.odb IMAGE_PNG=$(SLICE_WORK)/place.png IMAGE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(SCRIPTS)/layout_image.tcl

top-image: top-floorplan
	IMAGE_ODB=$(TOP_RESULTS)/2_floorplan.odb IMAGE_PNG=$(TOP_WORK)/floorplan.png IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(SCRIPTS)/layout_image.tcl

slice-paths: slice-place
	$(SLICE_ORFS) RUN_SCRIPT=$(SCRIPTS)/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths run

top-paths: top-place
	$(TOP_ORFS) RUN_SCRIPT=$(SCRIPTS)/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths run

# Continuous integration: the slice through placement, its logs, and the floorplan check
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/pde_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/pde_slice/base
SLICE_OBJECTS = $(SLICE_WORK)/objects/asap7/pde_slice/base

.PHONY: ci-flow slice-check slice-early check-floorplan-selftest
ci-flow: slice-place
	$(FLOW_PYTHON) $(SCRIPTS)/flow_log_check.py --logs $(SLICE_LOGS) --reports $(SLICE_REPORTS) --slvt-max 28 \
	  --stages 1 2 3
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-check

slice-check:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --design pde_slice \
	  --config $(FLOW_ROOT)/flow/pde_slice/config.mk --odb $(SLICE_RESULTS)/3_place.odb \
	  --sync $(SLICE_OBJECTS)/sync_stages.txt

slice-early: slice-place
	signoff run $(FLOW_ROOT)/signoff/pde_slice.toml --early $(SLICE_RESULTS)/3_place.odb

# The same checks of the placed top, whose chains pass through the slices
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/pde_top/base
.PHONY: top-check top-early
top-check:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --design pde_top \
	  --config $(FLOW_ROOT)/flow/pde_top/config.mk --odb $(TOP_RESULTS)/3_place.odb \
	  --sync $(TOP_OBJECTS)/sync_stages.txt --slice-chains $(SLICE_REPORTS)/scan_chains.txt

top-early: top-place
	signoff run $(FLOW_ROOT)/signoff/pde_top.toml --early $(TOP_RESULTS)/3_place.odb

# Bump feed points for the top's drop analysis, from its grid
flow/pde_top/bumps.toml: $(TOP_WORK)/floorplan.stamp $(SCRIPTS)/bump_sources.py
	$(FLOW_PYTHON) $(SCRIPTS)/bump_sources.py --odb $(TOP_RESULTS)/2_floorplan.odb --out $@

# The floorplan check must fail on a settings file and a placed DEF that break the plan
SELFTEST_CASE = $(FLOW_ROOT)/tests/cases/check_floorplan
check-floorplan-selftest:
	@echo "check-floorplan-selftest: running the check on a bad case, which must fail"
	@mkdir -p $(FLOW_WORK)
	@if $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --design pde_slice \
	    --config $(SELFTEST_CASE)/bad_config.mk --def $(SELFTEST_CASE)/bad_slice.def \
	    --sync $(SELFTEST_CASE)/sync_stages.txt > $(FLOW_WORK)/check_floorplan_selftest.log 2>&1; then \
	  cat $(FLOW_WORK)/check_floorplan_selftest.log; \
	  echo "check-floorplan-selftest: FAIL, the bad case passed"; exit 1; fi
	@grep "FAIL" $(FLOW_WORK)/check_floorplan_selftest.log
	@for item in "routing layers" "macro count" "orientation" "pins face the core" "keep-outs" "pin sides" \
	    "scan chain 0 end" "scan coverage"; do \
	  grep -q "FAIL $$item\|FAIL .*$$item" $(FLOW_WORK)/check_floorplan_selftest.log || \
	    { echo "check-floorplan-selftest: FAIL, the check missed $$item"; exit 1; }; done
	@echo "check-floorplan-selftest: PASS, every planted fault was reported"
