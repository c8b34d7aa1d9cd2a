# Mandalay-PDE

Mandalay-PDE is the pedestrian detection engine of an automotive front-camera SoC. Eight identical stripe slices (`pde_slice`, hardened once and placed eight times) extract gradient histograms and score every 24 x 64 window of the scaler's image pyramid in two SVM stages (HOG, then Sparse FIND). A shared top (`pde_top`) cuts each row into stripes, broadcasts weight loads, carries the configuration ring, gates the slice clocks and merges the detections into one stream. The engine is implemented in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![Slice after global routing](runs/2026-12-21-slice-grt.png) ![Placed top](runs/2026-12-21-top-place-33-chains.png)

The design is **not signed off**. The RTL of both levels, the reference model and the testbench are complete, and the RTL is covered and mutation-tested. The slice has been taken through its clock tree and global routing; its detailed routing stopped on SRAM pin access, whose cause is found and changed in the floorplan but not yet routed, so neither level has a routed database, GDS or a full sign-off run yet. The top is placed and routes globally without overflow, and its clock tree is being designed. Figures come from commits `d46eaad` to `f2120cc`, as each run record says.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| Throughput (bench workload, cycles a block) | at most 400 | 276 | bench `workload`, LANES 12 |
| Selected pairs a block (bench workload) | at least 64 | 67 | bench `workload` |
| Windows alive when a block is scored | at least 25% | 87% (19.3 windows of about 22) | bench `workload` |
| Coverage, lines and branches | at least 90% at each level | slice 99.7% and 99.2%, top 99.8% and 98.8% (sign-off's coverage check); 100% and 100% with the unit benches (`make coverage`) | `signoff run --only coverage` on `77c3fdb`, `make coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 on the slice (survivor 100 is equivalent, `doc/design_review.rst`) | `signoff run --only mutants` on `77c3fdb` |
| Slice starting utilisation | 54% | 52.7% at floorplan (210.6 x 194.4 um) | `scripts/metrics/cells.py` on the floorplan of `2026-12-21-slice-route` |
| Placed slice timing at SS (trial bar) | WNS at least -47 ps | -5.1 ps, TNS -5.1 ps with `scan_en` held at 0 on the placement of `f2120cc` (floorplan check PASS, 53.6%); -0.35 ps on run 6 | `make ci-flow` and `make slice-paths` on `f2120cc`; `2026-12-21-slice-route` |
| Slice timing after its clock tree and global route | no negative slack | setup +3.1 ps at global route, hold +9.8 ps after the tree (estimated parasitics) | `2026-12-21-slice-route` |
| SLVT share | at most 28% of cells | 0.2% of the slice after its clock tree | `2026-12-21-slice-cts` |
| Hold buffers | at most 10% of cell area | 1.4% of the slice after its clock tree | `2026-12-21-slice-cts` |
| Slice clock latency at SS (plan: about 220 ps) | trunk, gate and slice within 595 ps | registers 234 to 318 ps, SRAMs 248 to 299 ps behind the slice's clock pin | `2026-12-21-slice-cts` |
| Clock insertion, port to any clock pin | at most 595 ps | missed: the stock top tree reached the slice gates at 430 to 500 ps, 800 to 880 ps with the slice | `2026-12-21-top-cts-trial` |
| Skew across both levels | at most 100 ps | missed: 84 ps inside the slice alone; not measured across both levels | `2026-12-21-slice-cts` |
| One slice netlist, one latency window | all eight instances | not measured (no top clock tree kept) | not run |
| Channels between slices | at most 12 um | 10.8 um | `2026-12-21-top-place-33-chains` |
| Scan chains | at most 2,500 flip-flops | slice 2,158 to 2,159; top 2,274 to 2,277 and 269; all 33 shift in simulation | `2026-12-21-top-place-33-chains` |
| Idle standard-cell power | at most 15% of full load | 13.1% on placed levels without clock trees (optimistic) | `scripts/metrics/power.py`, not yet on routed levels |
| Static IR drop | at most 2% a rail (0.4% slice, 1.6% top) | not measured | not run |
| Cells a slice (estimate) | about 26,000 | 62,423 (ABC) and 70,424 (flow), LANES 12 | `2026-12-20-first-synthesis` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes.
- The bit-exact reference model, which counts 88,244 scored blocks a frame for the busiest slice.
- The RTL of every unit of both levels, with 19 unit testbenches and a port-level slice bench.
- The top-level testbench: ten runs, all passing on the RTL in about 35 s together, with coverage above 99% at both levels and the mutant bars met with one equivalent survivor.
- Constraints by level and mode, with a written proof for the flow's `scan_en` multicycle (`doc/plan.rst`, Clocks and resets).
- A ring or core reset pulse that falls between two edges of its own clock is now ignored by both halves of the register handshake (review finding R7, `ring_cfg` and `ring_node` unit benches).
- The slice flow through placement, clock tree and global route; the top flow through placement with 33 scan chains.
- The project's own checks, each seen to fail on a bad case: the floorplan and scan check, the scan shift simulation, the four-state reset simulation, and the metric scripts for cells, clocks, flat timing and idle power (`flow/metrics.mk`, `tests/checks.mk`).

Open:
- Detailed routing of the slice stopped with `DRT-0255` on the pin edges of the SRAMs whose pins face east at x = 46.5 and 78.2 um (`2026-12-21-slice-route`). On a reproduction with the nets of two columns, an M5 track through the 24 nm pins caused it, and the VDD strap over those pin edges drew the router's vias into VDD. Both are changed in the floorplan (commit `f2120cc`), but the slice has not been routed with them, so there is still no GDS, no routed timing and no full sign-off run at either level.
- The clock across both levels: the stock top tree misses the 595 ps insertion limit by about 250 ps and clocks the slice gates' enable registers 730 ps after the gates (`2026-12-21-top-cts-trial`). The top needs its own trunk and a delayed branch for its registers, and the slice a shallower tree. The slice latency window is not yet stated.
- Power, IR drop and flat timing have run only on placed levels (`scripts/metrics/`), not on routed ones.
- The slice is 2.7 times the estimated cell count. The stage-2 operand path (`pair_gen`, `bank_arb`) is 43% of it (see the first-synthesis record).
- The RTL is not yet frozen.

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

runs the checks that continuous integration runs: the model's self-test, the unit testbenches, coverage and its self-test, the four-state reset simulation, the self-tests of the scan, reset and metric scripts, `signoff run --only lock,design,bench` at both levels and the slice's mutants, while the slice flow runs through placement beside them with the floorplan check and its self-test, and `signoff run --early` on the placed slice and on the top's synthesized netlist. In a clean clone with an empty `HOME` (commit `b32253f`), it took 35 minutes and passed all 15 steps; the slice's placement (30 minutes) runs beside the other steps and is the longest of them. Other targets:

| target | what it does |
|---|---|
| `make sim RUN=workload` | builds the top-level bench with Verilator and runs one run (or `RUN=all`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | runs every unit testbench |
| `make coverage` | line and branch coverage of both levels from every bench |
| `make slice-place`, `make top-place` | the flow of each level through placement (`slice-cts`, `slice-grt`, `slice-final` and the same for the top go further) |
| `make scan-sim-slice`, `make scan-sim-top`, `make reset-sim` | the scan shift simulation of each level's final netlist, and the four-state reset simulation |
| `make metrics-slice`, `make metrics-top`, `make metrics-flat`, `make metrics-power` | cell mix, hold buffers, utilisation, channels, clock insertion and skew, flat timing and idle power |
| `make signoff` | each level to GDS, the sign-off command, then the project's own checks (hours; not in CI) |
