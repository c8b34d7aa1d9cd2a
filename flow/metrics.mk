# Physical metrics that sign-off does not measure

METRICS_PYTHON ?= python3
METRICS_SCRIPTS = scripts/metrics
METRICS_OUT ?= build/metrics
METRICS_JOBS ?= 3
METRICS_CASES = tests/cases/metrics

FLOW_SLICE_RESULTS = build/flow/pde_slice/results/asap7/pde_slice/base
FLOW_TOP_RESULTS = build/flow/pde_top/results/asap7/pde_top/base
METRICS_SLICE_VIEWS = build/flow/pde_slice/abstract_final
METRICS_SLICE_SDC = constraints/pde_slice_func.sdc
METRICS_TOP_SDC = constraints/pde_top_func.sdc
METRICS_SLICE_SHIFT_SDC = constraints/pde_slice_shift.sdc
METRICS_TOP_SHIFT_SDC = constraints/pde_top_shift.sdc

# Limits of the specification
METRICS_SLVT_MAX = 28
METRICS_HOLD_MAX = 10
METRICS_START_UTILISATION = 54
METRICS_CHANNEL_MAX = 12
METRICS_INSERTION_MAX = 595
METRICS_SKEW_MAX = 100
METRICS_IDLE_MAX = 15

# Latency window of every slice instance at its clock pin, in ps, from the plan's clock budget
METRICS_WINDOW_SS = 270 310
METRICS_WINDOW_FF = 205 240

# Inputs: the routed levels as sign-off writes them, or with METRICS_FROM=place or cts a flow stage's
# databases with parasitics estimated from placement. Placed levels are timed flat with ideal clocks.
# METRICS_FROM=route reads the routed databases ahead of their ECOs with the flow's own extraction
# (the slice's ECO replaces its 5_route.odb, so give METRICS_SLICE_ODB its 5_3_fillcell.odb then).
METRICS_FROM ?= final
METRICS_STAGE_ODB = $(if $(filter place,$(METRICS_FROM)),3_place.odb,$(if $(filter route,$(METRICS_FROM)),5_route.odb,4_cts.odb))
METRICS_VIEW_SCRIPT = $(if $(filter route,$(METRICS_FROM)),routed_views.tcl,level_views.tcl)
ifneq ($(filter place cts route,$(METRICS_FROM)),)
METRICS_SLICE_ODB ?= $(FLOW_SLICE_RESULTS)/$(METRICS_STAGE_ODB)
METRICS_TOP_ODB ?= $(FLOW_TOP_RESULTS)/$(METRICS_STAGE_ODB)
METRICS_VIEWS = $(METRICS_OUT)/views-$(METRICS_FROM)
ifeq ($(METRICS_FROM),route)
METRICS_SLICE_LEVEL ?= --slice-netlist $(METRICS_VIEWS)/pde_slice.v \
  --slice-spef-ss $(METRICS_VIEWS)/pde_slice.spef --slice-spef-ff $(METRICS_VIEWS)/pde_slice.spef
METRICS_TOP_LEVEL ?= --top-netlist $(METRICS_VIEWS)/pde_top.v \
  --top-spef-ss $(METRICS_VIEWS)/pde_top.spef --top-spef-ff $(METRICS_VIEWS)/pde_top.spef
else
METRICS_SLICE_LEVEL ?= --slice-odb $(METRICS_SLICE_ODB)
METRICS_TOP_LEVEL ?= --top-odb $(METRICS_TOP_ODB)
endif
METRICS_SLICE_NETLIST ?= $(METRICS_VIEWS)/pde_slice.v
METRICS_TOP_NETLIST ?= $(METRICS_VIEWS)/pde_top.v
METRICS_SLICE_SPEF_SS ?= $(METRICS_VIEWS)/pde_slice.spef
METRICS_SLICE_SPEF_TT ?= $(METRICS_VIEWS)/pde_slice.spef
METRICS_SLICE_SPEF_FF ?= $(METRICS_VIEWS)/pde_slice.spef
METRICS_TOP_SPEF_SS ?= $(METRICS_VIEWS)/pde_top.spef
METRICS_TOP_SPEF_TT ?= $(METRICS_VIEWS)/pde_top.spef
METRICS_TOP_SPEF_FF ?= $(METRICS_VIEWS)/pde_top.spef
METRICS_NEEDS_VIEWS = $(METRICS_VIEWS)/views.stamp
METRICS_FLAT_CLOCKS = $(if $(filter place,$(METRICS_FROM)),--ideal-clocks)
else
METRICS_SLICE_ODB ?= $(FLOW_SLICE_RESULTS)/6_final.odb
METRICS_TOP_ODB ?= $(FLOW_TOP_RESULTS)/6_final.odb
METRICS_SLICE_SIGNOFF ?= build/signoff/pde_slice
METRICS_TOP_SIGNOFF ?= build/signoff/pde_top
METRICS_SLICE_NETLIST ?= $(METRICS_SLICE_SIGNOFF)/layout/final.v
METRICS_TOP_NETLIST ?= $(METRICS_TOP_SIGNOFF)/layout/final.v
METRICS_SLICE_SPEF_SS ?= $(METRICS_SLICE_SIGNOFF)/parasitics/SS.spef
METRICS_SLICE_SPEF_TT ?= $(METRICS_SLICE_SIGNOFF)/parasitics/TT.spef
METRICS_SLICE_SPEF_FF ?= $(METRICS_SLICE_SIGNOFF)/parasitics/FF.spef
METRICS_TOP_SPEF_SS ?= $(METRICS_TOP_SIGNOFF)/parasitics/SS.spef
METRICS_TOP_SPEF_TT ?= $(METRICS_TOP_SIGNOFF)/parasitics/TT.spef
METRICS_TOP_SPEF_FF ?= $(METRICS_TOP_SIGNOFF)/parasitics/FF.spef
METRICS_SLICE_LEVEL ?= --slice-netlist $(METRICS_SLICE_NETLIST) \
  --slice-spef-ss $(METRICS_SLICE_SPEF_SS) --slice-spef-ff $(METRICS_SLICE_SPEF_FF)
METRICS_TOP_LEVEL ?= --top-netlist $(METRICS_TOP_NETLIST) \
  --top-spef-ss $(METRICS_TOP_SPEF_SS) --top-spef-ff $(METRICS_TOP_SPEF_FF)
METRICS_NEEDS_VIEWS =
METRICS_FLAT_CLOCKS =
endif
METRICS_SLICE_START_ODB ?= $(FLOW_SLICE_RESULTS)/2_floorplan.odb
METRICS_CLOCK_VIEWS = $(if $(filter route,$(METRICS_FROM)),$(METRICS_NEEDS_VIEWS))

.PHONY: metrics-slice metrics-top metrics-flat metrics-power metrics-selftest

# Slice: cell mix, hold buffers, starting utilisation and its own clock tree
metrics-slice: $(METRICS_CLOCK_VIEWS)
	@status=0; \
	$(METRICS_PYTHON) $(METRICS_SCRIPTS)/cells.py --key slice --odb $(METRICS_SLICE_ODB) \
	  --slvt-max $(METRICS_SLVT_MAX) --hold-max $(METRICS_HOLD_MAX) \
	  --start-odb $(METRICS_SLICE_START_ODB) --utilisation-target $(METRICS_START_UTILISATION) || status=1; \
	$(METRICS_PYTHON) $(METRICS_SCRIPTS)/clock.py --level slice $(METRICS_SLICE_LEVEL) \
	  --slice-sdc $(METRICS_SLICE_SDC) --skew-max $(METRICS_SKEW_MAX) \
	  --jobs $(METRICS_JOBS) --out $(METRICS_OUT)/clock-slice || status=1; \
	exit $$status

# Top: cell mix, hold buffers, channels, and the clock across both levels with each slice's window
metrics-top: $(METRICS_CLOCK_VIEWS)
	@status=0; \
	$(METRICS_PYTHON) $(METRICS_SCRIPTS)/cells.py --key top --odb $(METRICS_TOP_ODB) \
	  --slvt-max $(METRICS_SLVT_MAX) --hold-max $(METRICS_HOLD_MAX) \
	  --blocks 'u_slice*' --channel-max $(METRICS_CHANNEL_MAX) || status=1; \
	$(METRICS_PYTHON) $(METRICS_SCRIPTS)/clock.py --level engine $(METRICS_SLICE_LEVEL) $(METRICS_TOP_LEVEL) \
	  --slice-sdc $(METRICS_SLICE_SDC) --top-sdc $(METRICS_TOP_SDC) \
	  --block-liberty-ss $(METRICS_SLICE_VIEWS)/pde_slice_ss.lib --block-liberty-ff $(METRICS_SLICE_VIEWS)/pde_slice_ff.lib \
	  --window SS $(METRICS_WINDOW_SS) --window FF $(METRICS_WINDOW_FF) \
	  --insertion-max $(METRICS_INSERTION_MAX) --skew-max $(METRICS_SKEW_MAX) \
	  --jobs $(METRICS_JOBS) --out $(METRICS_OUT)/clock-engine || status=1; \
	exit $$status

# Flat timing of the assembled engine in both modes, one mode and corner a session. Each session
# takes several GB, so two run at a time.
metrics-flat: $(METRICS_NEEDS_VIEWS)
	$(METRICS_PYTHON) $(METRICS_SCRIPTS)/flat.py --top-netlist $(METRICS_TOP_NETLIST) --slice-netlist $(METRICS_SLICE_NETLIST) \
	  --top-spef-ss $(METRICS_TOP_SPEF_SS) --top-spef-ff $(METRICS_TOP_SPEF_FF) \
	  --slice-spef-ss $(METRICS_SLICE_SPEF_SS) --slice-spef-ff $(METRICS_SLICE_SPEF_FF) \
	  --mode func $(METRICS_TOP_SDC) $(METRICS_SLICE_SDC) --mode shift $(METRICS_TOP_SHIFT_SDC) $(METRICS_SLICE_SHIFT_SDC) \
	  $(METRICS_FLAT_CLOCKS) --jobs 2 --out $(METRICS_OUT)/flat

# Idle against full-load power, from the bench's workload run and a traced copy of the bench
METRICS_BENCH = $(METRICS_OUT)/bench
METRICS_TRACED_BENCH = $(METRICS_BENCH)/traced/Vpower_window

$(METRICS_TRACED_BENCH): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) $(METRICS_SCRIPTS)/power_window.sv \
  $(METRICS_SCRIPTS)/power_trace.vlt
	@mkdir -p $(METRICS_BENCH)/traced
	@echo "metrics-power: building the bench with SAIF tracing"
	@$(VERILATOR) --binary --timing --trace-saif -j $(METRICS_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module power_window --Mdir $(METRICS_BENCH)/traced -o Vpower_window \
	  -Irtl $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) $(METRICS_SCRIPTS)/power_window.sv \
	  $(METRICS_SCRIPTS)/power_trace.vlt \
	  > $(METRICS_BENCH)/traced.log 2>&1 || { tail -20 $(METRICS_BENCH)/traced.log; echo "metrics-power: build failed"; exit 1; }

metrics-power: $(METRICS_TRACED_BENCH) $(METRICS_NEEDS_VIEWS)
	@$(MAKE) --no-print-directory sim RUN=workload BENCH_OUT=$(METRICS_BENCH)
	$(METRICS_PYTHON) $(METRICS_SCRIPTS)/power.py --bench-log $(METRICS_BENCH)/workload.log --bench $(METRICS_TRACED_BENCH) \
	  --top-netlist $(METRICS_TOP_NETLIST) --slice-netlist $(METRICS_SLICE_NETLIST) \
	  --top-spef $(METRICS_TOP_SPEF_TT) --slice-spef $(METRICS_SLICE_SPEF_TT) --sdc $(METRICS_TOP_SDC) \
	  --ratio-max $(METRICS_IDLE_MAX) --jobs 2 --out $(METRICS_OUT)/power

# Netlists and estimated parasitics of a flow stage's levels
$(METRICS_OUT)/views-%/views.stamp: $(METRICS_SLICE_ODB) $(METRICS_TOP_ODB) $(METRICS_SCRIPTS)/$(METRICS_VIEW_SCRIPT)
	@mkdir -p $(@D)
	$(METRICS_PYTHON) -c "import sys; sys.path.insert(0, '$(METRICS_SCRIPTS)'); import kit; \
	  open('$(@D)/liberty.txt', 'w').write(chr(10).join(kit.liberty('TT', '$(@D)/liberty')))"
	for level in pde_slice pde_top; do \
	  odb=$$( [ $$level = pde_slice ] && echo $(METRICS_SLICE_ODB) || echo $(METRICS_TOP_ODB) ); \
	  METRICS_LIBERTY=$(@D)/liberty.txt METRICS_ODB=$$odb METRICS_NETLIST=$(@D)/$$level.v METRICS_SPEF=$(@D)/$$level.spef \
	  openroad -no_init -no_splash -threads $(METRICS_JOBS) -exit $(METRICS_SCRIPTS)/$(METRICS_VIEW_SCRIPT) \
	    > $(@D)/$$level.log 2>&1 || { tail -5 $(@D)/$$level.log; exit 1; }; \
	done
	@touch $@

# Every metric script must fail on its bad case
METRICS_SELFTEST = $(METRICS_OUT)/selftest
metrics-selftest:
	@mkdir -p $(METRICS_SELFTEST)
	@echo "metrics-selftest: cells on a level with SLVT, hold buffers and a channel over their limits"
	@! $(METRICS_PYTHON) $(METRICS_SCRIPTS)/cells.py --key bad --def $(METRICS_CASES)/cells_bad.def \
	  --lef $(METRICS_CASES)/block_stub.lef --utilisation-target 54 --blocks 'u_slice*' \
	  > $(METRICS_SELFTEST)/cells.log 2>&1 || { cat $(METRICS_SELFTEST)/cells.log; echo "metrics-selftest: FAIL, cells passed"; exit 1; }
	@for item in "SLVT share" "hold buffers" "starting utilisation" "channel u_slice0 to u_slice1"; do \
	  grep -q "FAIL $$item" $(METRICS_SELFTEST)/cells.log || { echo "metrics-selftest: FAIL, cells missed $$item"; exit 1; }; done
	@echo "metrics-selftest: clock on a tree with 16 buffers between two registers"
	@! $(METRICS_PYTHON) $(METRICS_SCRIPTS)/clock.py --level slice --slice-netlist $(METRICS_CASES)/clock_bad.v \
	  --slice-design clock_bad --slice-sdc $(METRICS_CASES)/clock_bad.sdc --out $(METRICS_SELFTEST)/clock \
	  > $(METRICS_SELFTEST)/clock.log 2>&1 || { cat $(METRICS_SELFTEST)/clock.log; echo "metrics-selftest: FAIL, clock passed"; exit 1; }
	@for item in "slice skew at SS" "slice skew at FF"; do \
	  grep -q "FAIL $$item" $(METRICS_SELFTEST)/clock.log || { echo "metrics-selftest: FAIL, clock missed $$item"; exit 1; }; done
	@echo "metrics-selftest: flat timing of two slices at a period that no path meets, with a net left out of the parasitics"
	@! $(METRICS_PYTHON) $(METRICS_SCRIPTS)/flat.py --instances 2 \
	  --top-netlist $(METRICS_CASES)/flat_bad_top.v --slice-netlist $(METRICS_CASES)/flat_bad_slice.v \
	  --top-spef-ss $(METRICS_CASES)/flat_bad_top.spef --top-spef-ff $(METRICS_CASES)/flat_bad_top.spef \
	  --slice-spef-ss $(METRICS_CASES)/flat_bad_slice.spef --slice-spef-ff $(METRICS_CASES)/flat_bad_slice.spef \
	  --mode func $(METRICS_CASES)/flat_bad.sdc --mode shift $(METRICS_CASES)/flat_bad_shift.sdc --out $(METRICS_SELFTEST)/flat \
	  > $(METRICS_SELFTEST)/flat.log 2>&1 || { cat $(METRICS_SELFTEST)/flat.log; echo "metrics-selftest: FAIL, flat passed"; exit 1; }
	@for item in "FAIL flat func setup at SS" "FAIL flat func setup at FF" "pass flat shift setup at SS" "pass flat shift setup at FF" \
	  "FAIL parasitics in func at SS: 2 drivers" "FAIL parasitics in shift at FF: 2 drivers" "2 output pins connected to no net"; do \
	  grep -q "$$item" $(METRICS_SELFTEST)/flat.log || { cat $(METRICS_SELFTEST)/flat.log; echo "metrics-selftest: FAIL, flat missed $$item"; exit 1; }; done
	@grep -q "func setup at SS: [0-9.]* ps from u_slice0/last_reg/QN to u_slice1/first_reg/D" $(METRICS_SELFTEST)/flat.log \
	  || { echo "metrics-selftest: FAIL, flat did not apply the exception on a slice pin through it"; exit 1; }
	@echo "metrics-selftest: power from a bench log without the idle window"
	@! $(METRICS_PYTHON) $(METRICS_SCRIPTS)/power.py --bench-log $(METRICS_CASES)/power_bad_workload.txt \
	  --out $(METRICS_SELFTEST)/power > $(METRICS_SELFTEST)/power.log 2>&1 \
	  || { cat $(METRICS_SELFTEST)/power.log; echo "metrics-selftest: FAIL, power passed"; exit 1; }
	@grep -q "FAIL, .*no FIGURE idle_start_ns idle_end_ns" $(METRICS_SELFTEST)/power.log \
	  || { cat $(METRICS_SELFTEST)/power.log; echo "metrics-selftest: FAIL, power missed the idle window"; exit 1; }
	@echo "metrics-selftest: power from an activity dump without the engine's input ports"
	@! $(METRICS_PYTHON) $(METRICS_SCRIPTS)/power.py --bench-log $(METRICS_CASES)/power_bad_workload.txt \
	  --ports-saif $(METRICS_CASES)/power_ports_bad.saif > $(METRICS_SELFTEST)/power_ports.log 2>&1 \
	  || { cat $(METRICS_SELFTEST)/power_ports.log; echo "metrics-selftest: FAIL, power passed"; exit 1; }
	@grep -q "FAIL, input port .* has no signal in the simulation" $(METRICS_SELFTEST)/power_ports.log \
	  || { cat $(METRICS_SELFTEST)/power_ports.log; echo "metrics-selftest: FAIL, power missed the ports"; exit 1; }
	@echo "metrics-selftest: PASS, every metric script failed on its bad case"
