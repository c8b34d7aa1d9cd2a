# Mandalay-PDE

Mandalay-PDE is the pedestrian detection engine of an automotive front-camera SoC. Eight identical stripe slices (`pde_slice`, hardened once and placed eight times) extract gradient histograms and score every 24 x 64 window of the scaler's image pyramid in two SVM stages (HOG, then Sparse FIND). A shared top (`pde_top`) cuts each row into stripes, broadcasts weight loads, carries the configuration ring, gates the slice clocks and merges the detections into one stream. The engine is implemented in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![Routed slice, run 9](runs/2026-12-21-slice-final.png) ![Routed top, run 1](runs/2026-12-21-top-final.png)

The design is **not signed off**. The RTL of both levels is frozen at `7a0073a` (`LANES` = 12), with the slice outline of 210.6 x 194.4 um, channels of 10.8 um and a top of 890 x 440 um derived in `doc/plan.rst` (Sizes and margins, RTL freeze). Both levels are routed to GDS and have had their first full sign-off (slice run 9 and top run 1, flow of `cbc4421`), and every miss is a row of `signoff/pending`: the slice's route is unfinished (1,479 router violations and 95 open nets at SRAM pin edges, after the router stopped on its own faults), the top's own route is clean, and timing, the clock's insertion, skew and latency window, the top's IR drop, clock-domain crossings and the gate-level runs are missed. Figures come from the commits and runs that each row names.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| Throughput (bench workload, cycles a block) | at most 400 | 276 | bench `workload`, LANES 12 |
| Selected pairs a block (bench workload) | at least 64 | 67 | bench `workload` |
| Windows alive when a block is scored | at least 25% | 87% (19.3 windows of about 22) | bench `workload` |
| Coverage, lines and branches | at least 90% at each level | slice 99.7% and 99.3% by the bench alone (slice run 10), top 99.8% and 98.8% (`77c3fdb`); 100% and 100% with the unit benches (`make coverage`) | `signoff run` on slice run 10, `signoff run --only coverage` on `77c3fdb`, `make coverage` |
| Mutants caught | 85% of 30, 70% of 20 | slice 93.3% of all and 95.0% of control mutants by the bench alone (survivor 100 is equivalent, `doc/design_review.rst`) | `signoff run` on slice run 10 |
| Slice starting utilisation | 54% | 52.7% at floorplan (210.6 x 194.4 um, frozen) | `scripts/metrics/cells.py`, slice run 8 (`094a15c`) |
| Slice timing | no negative slack | missed: setup -66.4 ps at SS on 23 of 19,077 endpoints in `bank_arb`; hold +9.6 ps; +5.1 ps of setup at global route | `signoff run` on slice run 10 (`a263961`), `2026-12-21-slice-run10` |
| Top timing | no negative slack | missed on the routed top: setup -59.9 ps at SS on 11 endpoints (`pix_tvalid` to `pix_in`'s gate enables), hold -21.1 ps at FF on 49 endpoints in `det_merge`; flat timing of both levels: setup -85.9 ps at SS, hold -21.1 ps at FF | `signoff run` and `make metrics-flat` on top run 1 (`cbc4421`), `2026-12-21-top-signoff` |
| SLVT share | at most 28% of cells | slice 0.39% (run 9), top 3.73% (run 1; the trunk, root and slice gates are SLVT) | `make metrics-slice`, `make metrics-top` on the routed levels |
| Hold buffers | at most 10% of cell area | slice 1.91% (2,539 BUFx2, run 9), top 3.95% (1,704 cells, run 1) | `make metrics-slice`, `make metrics-top` on the routed levels |
| Slice latency window at its clock pin | every instance inside 240 to 300 ps (SS), 140 to 200 ps (FF) | missed: all eight outside, pins at 336.1 to 342.2 ps at SS and 270.4 to 275.9 ps at FF | `make metrics-top` on top run 1 |
| Clock insertion, port to any clock pin | at most 595 ps | missed: 704.8 ps at SS (503.9 ps at FF) | `make metrics-top` on top run 1 |
| Skew across both levels | at most 100 ps | missed: 160.4 ps at SS and 113.2 ps at FF; the routed slice alone spreads over 112.0 ps at SS | `make metrics-top` on top run 1, `make metrics-slice` on slice run 9 |
| Channels between slices | at most 12 um | 10.776 to 10.824 um | `make metrics-top` on top run 1 |
| Scan chains | at most 2,500 flip-flops | slice 2,158 to 2,159 (4 chains), top 2,274 to 2,275 through the slices and 269 in the ring domain (33 chains, 73,068 flip-flops); all shift through the final netlists | `make scan-sim-slice` on slice run 9, `make scan-sim-top` on top run 1 |
| Idle standard-cell power | at most 15% of full load | 4.52% (4.07 mW idle against 89.97 mW over the load window) | `make metrics-power` on top run 1 |
| Static IR drop | at most 2% a rail (0.4% slice, 1.6% top) | slice passed (supplies ideal at its M6 pins); top missed: 2.73% on VSS and 2.43% on VDD from the bump points | `signoff run` on slice run 9 and top run 1 |
| Cells a slice (estimate) | about 26,000; sign-off ceiling 52,000 | 70,595 after synthesis and 71,329 routed, LANES 12 (sign-off's size check passed) | slice run 9 |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes.
- The bit-exact reference model, which counts 88,244 scored blocks a frame for the busiest slice.
- The RTL of every unit of both levels, with 19 unit testbenches and a port-level slice bench, frozen at `7a0073a` with the outline derived in `doc/plan.rst` (RTL freeze).
- The top-level testbench: ten runs, all passing on the RTL in about 35 s together, with coverage above 99% at both levels and the mutant bars met with one equivalent survivor.
- Constraints by level and mode, with written proofs for the flow's `scan_en` bounds (`doc/plan.rst`, Clocks and resets).
- A ring or core reset pulse that falls between two edges of its own clock is ignored by both halves of the register handshake (review finding R7).
- Both levels to GDS: the slice (run 9, with its route unfinished) with the SRAMs stepped clear of the M5 tracks at both orientations (`DRT-0255` gone); the top (run 1) with its own clock trunk, no overflow and a detailed route to 0 violations on the routed slice's views (`2026-12-21-top-signoff`).
- The project's scripts on the routed levels: scan shift through all 4 and 33 chains, cell mix, hold buffers, utilisation and channels, idle power at 4.52% of full load.
- The project's own checks, each seen to fail on a bad case: the floorplan and scan check, the flow's log check, the scan shift simulation, the four-state reset simulation, and the metric scripts for cells, clocks, flat timing and idle power (`flow/metrics.mk`, `tests/checks.mk`).

Open:
- Detailed routing of the slice. Run 9 routed in two passes to 1,479 violations without a connection fault, and went to GDS from there; a repair with the router's whole schedule stopped on the router's own faults (`DRT-1231`, then `DRT-0206`). The violations and 95 open nets gather at the SRAM pin edges at x = 46.7 and 78.2 um (`2026-12-21-slice-route`). The slice's first full sign-off failed 11 checks (`2026-12-21-slice-signoff`), each a row of `signoff/pending`.
- Gate-level runs of the slice fail from random and all-ones initial states (0 of 20); the RTL bench from such states stops at 0 ns on an assertion that is checked before the reset arrives, so the cause is not yet found.
- Top timing: paths from `pix_tvalid` to `pix_in`'s gate enables miss by 59.9 ps on the routed top (about 120 to 210 ps at global route). Ungating `pix_in` or moving it to the west edge made it worse, because its handshake with the distributor is combinational; the fix is in the RTL (`2026-12-21-top-pix-in`).
- Clock: 704.8 ps of insertion and 160.4 ps of skew at SS across both levels, against 595 and 100; every slice's clock pin lies outside the stated window (336 to 342 ps at SS), since the extracted trunk is about 65 ps slower than its estimate, and the slice alone spreads over 112.0 ps.
- Top: static IR drop of 2.73% (VSS) and 2.43% (VDD) against 1.6%; 83 crossings between `core_clk` and `ring_clk` not yet described to sign-off; slew on 159 pins over 320 ps; `scan_out` timing in shift mode; the slices' scan inputs not yet listed as inserted at layout. The top's full sign-off run was ended by the machine's out-of-memory killer during `rtl` and `mutants` (two Yosys runs on the whole engine at once) and wrote no verdict, so those two are not judged and `runs/signoff.csv` has no row for the top (`2026-12-21-top-signoff`).
- The slice is 2.7 times the estimated cell count (71,329 routed), though sign-off's size check passes. The stage-2 operand path (`pair_gen`, `bank_arb`) is 43% of it (see the first-synthesis record).
- Sign-off's `rtl` check finds 2,574 registers of the slice's final netlist unlike the RTL (synthesis against final passes); `structure` finds 10 constant bits of `det_data` and the unread `in_last`.
- The tool traps met are in the run records: `GRT-0228` with a wide spacing in the trunk's rule, `DRT-0073` with the slices off the top's tracks, `DRT-0206` and `DRT-1231` in the slice's route, `GPL-0304` on a small fence, and the router keeping `-droute_end_iter` from one call to the next.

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

runs the checks that continuous integration runs: the model's self-test, the unit testbenches, coverage and its self-test, the four-state reset simulation, the self-tests of the scan, reset and metric scripts, `signoff run --only lock,design,bench` at both levels and the slice's mutants, while the slice flow runs through placement beside them with the floorplan check and its self-test, and `signoff run --early` on the placed slice and on the top's synthesized netlist. In a clean clone with an empty `HOME` (commit `b32253f`), it took 35 minutes and passed all 15 steps, and CI passed on `2c17138` in 38 minutes; the slice's placement (30 minutes) runs beside the other steps and is the longest of them. Other targets:

| target | what it does |
|---|---|
| `make sim RUN=workload` | builds the top-level bench with Verilator and runs one run (or `RUN=all`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | runs every unit testbench |
| `make coverage` | line and branch coverage of both levels from every bench |
| `make slice-place`, `make top-place` | the flow of each level through placement (`slice-cts`, `slice-grt`, `slice-final` and the same for the top go further) |
| `make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7` | the top on the slice's views after its tree, beside a slice run (the top's stages otherwise wait for the routed slice) |
| `make scan-sim-slice`, `make scan-sim-top`, `make reset-sim` | the scan shift simulation of each level's final netlist, and the four-state reset simulation |
| `make metrics-slice`, `make metrics-top`, `make metrics-flat`, `make metrics-power` | cell mix, hold buffers, utilisation, channels, clock insertion and skew, flat timing and idle power |
| `make signoff` | each level to GDS, the sign-off command, then the project's own checks (hours; not in CI) |
