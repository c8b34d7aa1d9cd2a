# Mandalay-PDE

Mandalay-PDE is the pedestrian detection engine of an automotive front-camera SoC. Eight identical stripe slices (`pde_slice`, hardened once and placed eight times) extract gradient histograms and score every 24 x 64 window of the scaler's image pyramid in two SVM stages (HOG, then Sparse FIND). A shared top (`pde_top`) cuts each row into stripes, broadcasts weight loads, carries the configuration ring, gates the slice clocks and merges the detections into one stream. The engine is implemented in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![Routed slice, run 13](runs/2026-12-22-slice-run13.png) ![Routed top, run 4](runs/2026-12-22-top-run4.png)

The design is **not signed off**. The RTL of both levels is frozen at `7a0073a` (`LANES` = 12; since then the assertions' enable, `a263961`, which synthesis drops, and two changes at the top that its layouts called for, `stripe_dist`'s mid-strip register in two halves and `det_merge`'s queue written on every merge, review rows R9 and R10), with the slice outline of 210.6 x 194.4 um, channels of 10.8 um and a top of 890 x 440 um derived in `doc/plan.rst` (Sizes and margins, RTL freeze). Slice run 13 (flow of `c254014`, from an empty build) is routed with no violation and meets setup (+12.0 ps) and hold (+9.9 ps) after the ECO's second round. Its full sign-off ends **SIGNOFF OPEN**: 25 checks pass, and electrical (42 slew pins), clocks (clock slew on 2 pins) and rtl are open rows of `signoff/pending` (`runs/2026-12-22-slice-run13-top-run4.rst`). Top run 4 (flow of `c254014`, on slice run 13's views after its tree, its ECO and final stage on the routed slice's views) repeated top run 3 through the detailed route and reached GDS, but its ECO's router left 693 violations (51 shorts) in `cfg_regs`'s logic, and the ECO's second round was stopped for time, so `make` alone does not give this layout (`runs/2026-12-22-slice-run13-top-run4.rst`). Its full sign-off ends **SIGNOFF FAIL** with 21 checks passed (routing, lvs, drc and hold among them): ir (VSS 1.73%) failed, and so did macros, because sign-off was given the routed slice's LEF in place of the one the top was built with (fixed, and `--only macros` then passes), while mutants, rtl, slack (-34.5 ps), clocks, electrical and levels are open. The clock's insertion, skew and window, the top's timing, IR drop and idle power are missed; each figure is a row of `signoff/pending` with its run.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| Throughput (bench workload, cycles a block) | at most 400 | 276 | bench `workload`, LANES 12 |
| Selected pairs a block (bench workload) | at least 64 | 67 | bench `workload` |
| Windows alive when a block is scored | at least 25% | 87% (19.3 windows of about 22) | bench `workload` |
| Coverage, lines and branches | at least 90% at each level | slice 99.7% and 99.3% by the bench alone (slice runs 10 and 12), top 99.8% and 98.8% (`77c3fdb`); 100% and 100% with the unit benches (`make coverage`) | `signoff run` on slice run 10, `signoff run --only coverage` on `77c3fdb`, `make coverage` |
| Mutants caught | 85% of 30, 70% of 20 | slice 93.3% of all and 95.0% of control mutants by the bench alone (survivor 100 is equivalent, `doc/design_review.rst`); top 21 of 30 (70%) and 85% of control; sign-off did not try the top's survivors for differences that no output uses (the design is too large) | `signoff run` on slice run 13 and top run 4 |
| Slice starting utilisation | 54% | 52.61% at the floorplan (210.6 x 194.4 um, frozen), 54.70% routed | `make metrics-slice`, slice run 13 |
| Slice timing | no negative slack | met: setup +12.0 ps at SS, hold +9.9 ps (sign-off's slack check passes) | `signoff run` on slice run 13 (`c254014`), `2026-12-22-slice-run13-top-run4` |
| Top timing | no negative slack | missed on top run 4: setup -34.5 ps at SS on 8 of 9,715 endpoints (`det_merge`'s `queue_count` to `merge_data`), hold passes at every corner; flat timing of both levels: setup -97.3 ps at SS on 12 endpoints (scan inputs of slice registers first, which the script's functional SDC leaves timed), hold +8.6 ps at FF | `signoff run` and `make metrics-flat` on top run 4 (`c254014`) |
| SLVT share | at most 28% of cells | slice 0.61% (run 13), top 2.53% (run 4) | `make metrics-slice`, `make metrics-top` on the routed levels |
| Hold buffers | at most 10% of cell area | slice 1.43% (run 13), top 3.05% (run 4) | `make metrics-slice`, `make metrics-top` on the routed levels |
| Slice latency window at its clock pin | every instance inside 240 to 300 ps (SS), 140 to 200 ps (FF) | missed: all eight outside, pins at 327.5 to 342.1 ps at SS and 250.0 to 264.1 ps at FF | `make metrics-top` on top run 4 |
| Clock insertion, port to any clock pin | at most 595 ps | missed: 774.9 ps at SS (519.8 ps at FF) at `cfg_regs`'s gated registers; top run 2 read 1,115.6 ps through copies of clock gates, which the tree stage no longer makes | `make metrics-top` on top run 4 |
| Skew across both levels | at most 100 ps | missed: 203.9 ps at SS and 124.7 ps at FF; the routed slice alone spreads over 88.9 ps at SS (run 13) | `make metrics-top` on top run 4, `make metrics-slice` on slice run 13 |
| Channels between slices | at most 12 um | at most 10.824 um | `make metrics-top` on top run 4 |
| Scan chains | at most 2,500 flip-flops | slice 2,158 to 2,159 (4 chains, run 13), top 2,268 to 2,283 through the slices and 269 in the ring domain (33 chains, 73,310 flip-flops); all shift through the final netlists | `make scan-sim-slice` on slice run 13, `make scan-sim-top` on top run 4 |
| Idle standard-cell power | at most 15% of full load | missed: 15.53% on top run 4 (15.447 against 99.431 mW at TT; top run 2: 13.51%) | `make metrics-power` on top run 4 (`c254014`) |
| Static IR drop | at most 2% a rail (0.4% slice, 1.6% top) | slice passes (run 13, supplies ideal at its M6 pins; 0.28% on run 10); top run 4: VSS 1.73% (12.1 mV at `u_slice0`) misses 1.6%, VDD passes, from 1,820 VSS and 1,944 VDD bump points | `signoff run` on slice run 13 and top run 4 |
| Cells a slice (estimate) | about 26,000; sign-off ceiling 52,000 | 70,074 after synthesis, LANES 12 (sign-off's size check passed) | slice run 13 |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes.
- The bit-exact reference model, which counts 88,244 scored blocks a frame for the busiest slice.
- The RTL of every unit of both levels, with 19 unit testbenches and a port-level slice bench, frozen at `7a0073a` with the outline derived in `doc/plan.rst` (RTL freeze).
- The top-level testbench: eleven runs, all passing on the RTL in 30.7 s together (`make sim`; 19.4 s in sign-off's bench check), with the top's coverage at 99.8% of lines and 98.9% of branches and the mutant bars met at the slice with one equivalent survivor.
- Constraints by level and mode, with written proofs for the flow's `scan_en` bounds (`doc/plan.rst`, Clocks and resets).
- A ring or core reset pulse that falls between two edges of its own clock is ignored by both halves of the register handshake (review finding R7).
- The slice's detailed route: with the SRAMs on the M4 track grid (lower edges on multiples of 2.16 um), slice run 10 routed to 475 violations in `bank_arb`'s logic, and the ECO stage's route took it to none; sign-off's routing, lvs, drc (88 of 440 windows), parasitics and gate-level checks pass on it (`2026-12-21-slice-run10`).
- Gate-level runs: 20 of 20 at each level, from three random initial states and from all ones, now that the slice's assertions wait for its reset and the bench judges no output before the reset has acted.
- The top's crossings between `core_clk` and `ring_clk`, its constant outputs and the slices' scan inputs (equiv) are described to sign-off, and those checks pass on top run 4.
- The project's scripts on the routed levels (slice run 13, top run 4): scan shift through all 4 and 33 chains, the four-state reset simulation, cell mix, hold buffers, SLVT share, utilisation and channels.
- The project's own checks, each seen to fail on a bad case: the floorplan and scan check, the flow's log check, the scan shift simulation, the four-state reset simulation, and the metric scripts for cells, clocks, flat timing and idle power (`flow/metrics.mk`, `tests/checks.mk`).

Open:
- The top's mutants: 21 of 30 over all modules caught on top run 4's sign-off (bar 26), 85% of control mutants (passes). Sign-off did not try the survivors for differences that no output uses, since the design is too large; on the same draw the design review found eight of the nine such survivors change no output and one only moves cycles in a level of at least 897 x 124 (`doc/design_review.rst`).
- Top run 4's layout is not what `make top-final` gives: its ECO's second round was stopped for time and the final stage was run on the first round's database. That ECO's router also ended at 693 violations after its retry at `DRT-1231` (51 shorts, mostly on M1 to M3 in `cfg_regs`'s logic), which sign-off's routing, lvs and drc checks did not find; `routed_eco.tcl` now stops when the router leaves any.
- Top timing and electrical (run 4): setup -34.5 ps at SS on 8 endpoints in `det_merge` (hold passes), and 21 slew pins at the inputs of the ECO's own wire repeaters, which `repair_design` timed on estimated wires.
- Top clocks (run 4): the tree stage makes no copies of clock gates now, but the top's gated registers are clocked up to 774.9 ps after the port at SS, so insertion (595 ps), skew (203.9 ps against 100) and the slice window (pins at 327.5 to 342.1 ps against 240 to 300) are missed. Port skew is 75.9 ps at SS against 47.05, and 30 lockup latches have clock slew up to 302 ps, since the stitching places each one far from the gated net that clocks it.
- Top IR drop (run 4): VSS 1.73% at `u_slice0` against 1.6%, VDD passes.
- Idle power (run 4): 15.53% of full load against 15% (top run 2: 13.51%); the cause of the rise is not yet traced.
- Slice electrical and clocks: slew over the limit on 42 pins of three high-fanout `bank_arb` nets, which the ECO's `repair_design` passes on estimated wires, and clock slew on 2 clock pins at TT (slice run 13).
- Sign-off's `rtl` check at both levels: read_slang makes each unpacked register array a memory, and synthesis's memory pass folds it into one word named `[0][l*W+x]` where the RTL names `[l][x]`, so the registers go unpaired and what they feed differs (slice: 2,552 of 8,132 registers; top run 4: 2,369 of 4,004). Mapping the arrays element by element passed the check on a trial slice netlist but dropped 22 of the top's 56 clock gates; it is not in the flow yet (`runs/2026-12-22-slice-run13-top-run4.rst`).
- The slice is 2.7 times the estimated cell count (70,074 after synthesis), though sign-off's size check passes. The stage-2 operand path (`pair_gen`, `bank_arb`) is 43% of it (see the first-synthesis record).
- The tool traps met are in the run records: `GRT-0228` with a wide spacing in the trunk's rule, `DRT-0073` with the slices off the top's tracks, `DRT-0206` and `DRT-1231` in the slice's route, `GPL-0304` on a small fence, the router keeping `-droute_end_iter` from one call to the next and repeating the same 475 violations for 60 iterations, and a Verilator internal error on the SAIF-traced bench.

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

runs the checks that continuous integration runs: the model's self-test, the unit testbenches, coverage and its self-test, the four-state reset simulation, the self-tests of the scan, reset and metric scripts, `signoff run --only lock,design,bench` at both levels and the slice's mutants, while the slice flow runs through placement beside them with the floorplan check and its self-test, and `signoff run --early` on the placed slice and on the top's synthesized netlist. In a clean clone with an empty `HOME`, `.ci/run` passed all 15 steps on `da0da1d`, `ae42c26`, `8354364` and `c04a3bd` in 17, 18, 18 and 16 minutes with its default threads (the last beside the top's flat-timing and power scripts), and on `a263961` and `8470d1f` in 20 and 18 minutes with `FLOW_THREADS=4 CI_THREADS=3` beside other runs; the slice's placement runs beside the other steps and is the longest of them. Other targets:

| target | what it does |
|---|---|
| `make sim RUN=workload` | builds the top-level bench with Verilator and runs one run (or `RUN=all`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | runs every unit testbench |
| `make coverage` | line and branch coverage of both levels from every bench |
| `make slice-place`, `make top-place` | the flow of each level through placement (`slice-cts`, `slice-grt`, `slice-final` and the same for the top go further) |
| `make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7` | the top placed and routed on the slice's views after its tree, beside a slice run; its ECO, final stage, sign-off and metrics read the routed slice's views (`make slice-views-final`) |
| `make scan-sim-slice`, `make scan-sim-top`, `make reset-sim` | the scan shift simulation of each level's final netlist, and the four-state reset simulation |
| `make metrics-slice`, `make metrics-top`, `make metrics-flat`, `make metrics-power` | cell mix, hold buffers, utilisation, channels, clock insertion and skew, flat timing and idle power |
| `make signoff` | each level to GDS, the sign-off command, then the project's own checks (hours; not in CI) |
