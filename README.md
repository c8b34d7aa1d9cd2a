# Mandalay-PDE

Mandalay-PDE is the pedestrian detection engine of an automotive front-camera SoC. Eight identical stripe slices (`pde_slice`, hardened once and placed eight times) extract gradient histograms and score every 24 x 64 window of the scaler's image pyramid in two SVM stages (HOG, then Sparse FIND). A shared top (`pde_top`) cuts each row into stripes, broadcasts weight loads, carries the configuration ring, gates the slice clocks and merges the detections into one stream. The engine is implemented in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![Placed slice](runs/2026-12-20-slice-place-12-lanes.png)

The design is **not signed off**. The RTL of both levels, the reference model and the testbench are complete, and the slice has been taken through placement at 12 lanes. Figures are from commit `0f8996e` and later, as each run record says. Clock trees, routing, GDS and the full sign-off come next.

## Targets

Figures come from the runs named beside them, on the commit given in each run record under `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| Throughput (bench workload, cycles a block) | at most 400 | 276 | bench `workload`, LANES 12 |
| Selected pairs a block (bench workload) | at least 64 | 67 | bench `workload` |
| Windows alive when a block is scored | at least 25% | 87% (19.3 windows of about 22) | bench `workload` |
| Slice starting utilisation | 54% | 53% at floorplan (210.6 x 194.4 um) | `2026-12-20-slice-place-12-lanes` |
| Placed slice timing at SS (trial bar) | WNS at least -47 ps | +2.6 ps with the flow's constraints (scan_en free with ten periods); not yet re-read with scan_en held at 0. The earlier run without the placer's timing loops read -159.1 ps | `2026-12-20-slice-place-timing-gp` |
| SLVT share | at most 28% of cells | 0.7% after placement | `2026-12-20-slice-place-12-lanes` |
| Channels between slices | at most 12 um | 12 um in the top floorplan script, not yet checked on a placed top | not run |
| Clock insertion, port to any clock pin | at most 595 ps | not measured (no clock tree yet) | not run |
| Skew across both levels | at most 100 ps | not measured | not run |
| One slice netlist, one latency window | all eight instances | not measured | not run |
| Hold buffers | at most 10% of cell area | not measured | not run |
| Idle standard-cell power | at most 15% of full load | not measured | not run |
| Static IR drop | at most 2% a rail (0.4% slice, 1.6% top) | not measured | not run |
| Cells a slice (estimate) | about 26,000 | 62,423 (ABC) and 70,424 (flow), LANES 12 | `2026-12-20-first-synthesis` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes.
- The bit-exact reference model, which counts 88,244 scored blocks a frame for the busiest slice.
- The RTL of every unit of both levels, with 18 unit testbenches.
- The top-level testbench: nine runs, all passing on the RTL in about 34 s together. The slice's mutants meet both bars (26 of 30 and 17 of 20).
- Constraints by level and mode, the slice flow through placement, and the floorplan and scan check.

Open:
- Placed slice timing: +2.6 ps with the flow's constraints, where `scan_en` is free with ten core periods; the reading with `scan_en` held at 0, as sign-off times it, is not yet taken. That ten-period multicycle on `scan_en` is a flow-only constraint and still needs its written proof.
- The top's early sign-off lists 80 unconstrained merger inputs that take constant slice outputs, and a scan-output exception that matches nothing before stitching (`signoff/pending`).
- Mutant survivors (seven, in the next-block prediction of `slice_ctrl`, the stage-2 score address and an unused operand load in `block_stats`) have no sharper test yet, although the mutant bars are met.
- The slice is 2.4 times the estimated cell count. The stage-2 operand path (`pair_gen`, `bank_arb`) is 43% of it (see the first-synthesis record).
- Coverage is not yet in CI.
- Clock trees, routing, GDS and every sign-off check beyond function and constraints, at both levels.
- The top is placed at 890 x 440 um (`2026-12-20-top-place`, WNS 0.0 ps), but `rtl/pde_top.sv` still has 16 scan ports, so its chains hold 4,317 to 6,476 flip-flops against the limit of 2,500 until the RTL widens them to the plan's 33.
- CI takes about 80 minutes, most of it in the slice's placement, against an aim of 20.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: stripes, arithmetic, memories, units, clocks, sizes |
| `doc/interface.rst` | ports, stream formats, ring packets, registers, resets |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | clock reference of the port budgets, resets, ring, test and power for chip integration |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The checks need the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Test

    make test

runs the checks that continuous integration runs: the model's self-test, the unit testbenches, `signoff run --only lock,design,bench` at both levels, the slice's mutants, the slice flow through placement with the floorplan check and its self-test, and `signoff run --early` on the placed slice and on the top's synthesized netlist. It takes about 90 minutes on 15 cores, most of it in the slice's placement. Other targets:

| target | what it does |
|---|---|
| `make sim RUN=workload` | builds the top-level bench with Verilator and runs one run (or `RUN=all`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | runs every unit testbench |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | the full sign-off of both levels (hours; not in CI) |
