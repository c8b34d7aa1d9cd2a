# Mandalay-PDE

Mandalay-PDE is the pedestrian detection engine of an automotive front-camera SoC. Eight identical stripe slices (`pde_slice`, hardened once and placed eight times) extract gradient histograms and score every 24 x 64 window of the scaler's image pyramid in two SVM stages (HOG, then Sparse FIND). A shared top (`pde_top`) cuts each row into stripes, broadcasts weight loads, carries the configuration ring, gates the slice clocks and merges the detections into one stream. The engine is implemented in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![Routed top, run 11, before its ECO](runs/2026-12-24-top-run11-route.png)

The engine is **not signed off**. No level has reached `SIGNOFF PASS`. The last full sign-offs are slice run 17, **SIGNOFF OPEN** with 27 checks passed and `electrical` open (flow of `6bef67a`, `runs/2026-12-24-slice-run17-top-run11.rst`), and top run 5, **SIGNOFF FAIL** with 22 checks passed (flow of `961275a`, `runs/2026-12-23-slice-run14-top-run5.rst`). The RTL is frozen at `LANES` = 12 with the slice outline of 210.6 x 194.4 um and the top of 890 x 440 um (`doc/plan.rst`, Sizes and margins, RTL freeze). Since then `det_merge`'s grant path and clock gates and a constant bit of `ring_node` changed (review rows R11 and R12), synthesis maps register arrays element by element, and the clock trees and the latency window were derived again (`doc/plan.rst`, Clock budget; review rows C1 to C17).

The newest layouts are slice run 17 and top run 11, built from an empty build folder by `make` with the flows of `6bef67a` (slice) and `446ca21` (top) (`runs/2026-12-24-slice-run17-top-run11.rst`). The slice's sign-off is **SIGNOFF OPEN** with 27 checks passed and only `electrical` open, on four slew pins of one net. The top routed to no violation after the first global route of the project that met setup and hold (+5.0 and +10.0 ps). Read before the top's ECO with the flow's own extraction, the two meet skew across both levels (57.7 ps at SS, 66.8 ps at FF, limit 100) and miss insertion by 18.3 ps (613.3 ps at SS) and the latency window at its upper edge. The top's ECO, final stage and sign-off have not run to the end. Where a figure below comes from these runs, its row says so.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| Throughput (bench workload, cycles a block) | at most 400 | 276 | bench `workload`, LANES 12 |
| Selected pairs a block (bench workload) | at least 64 | 67 | bench `workload` |
| Windows alive when a block is scored | at least 25% | 87% (19.3 windows of about 22) | bench `workload` |
| Coverage, lines and branches | at least 90% at each level | slice 99.7% and 99.3% by the bench alone (slice runs 10 and 12), top 99.8% and 98.8% (`77c3fdb`); 100% and 100% with the unit benches (`make coverage`) | `signoff run` on slice run 10, `signoff run --only coverage` on `77c3fdb`, `make coverage` |
| Mutants caught | 85% of 30, 70% of 20 | slice 93.3% of all and 95.0% of control mutants by the bench alone (survivor 100 is equivalent, `doc/design_review.rst`); top 21 of 30 (70%) and 85% of control; sign-off did not try the top's survivors for differences that no output uses (the design is too large) | `signoff run` on slice runs 13 and 14 and top runs 4 and 5 |
| Slice starting utilisation | 54% | 52.67% at the floorplan (210.6 x 194.4 um, frozen), 54.99% routed | `make metrics-slice`, slice run 17 |
| Slice timing | no negative slack | met: setup +6.5 ps, hold +8.8 ps, in both modes at every corner (sign-off's slack check passes) | `signoff run` on slice run 17 (`6bef67a`), `2026-12-24-slice-run17-top-run11` |
| Top timing | no negative slack | missed on top run 5: setup -34.3 ps at SS on 5 of 9,715 endpoints (`det_merge`'s `queue_count` to `merge_data`), hold passes at every corner; flat timing of both levels by mode: `func` setup -34.3 ps at SS on the same 5 endpoints and +152.2 ps at FF, hold +15.7 ps (SS) and +8.6 ps (FF), `shift` passes (setup +646.6 ps, hold +8.6 ps at FF) | `signoff run` on top run 5 (`961275a`), `make metrics-flat` of `9674ebd` on top run 5 |
| SLVT share | at most 28% of cells | slice 2.23% (run 17), top 2.53% (run 5; 8.90% on run 11 before its ECO) | `make metrics-slice`, `make metrics-top` on the routed levels |
| Hold buffers | at most 10% of cell area | slice 1.71% (run 17), top 3.05% (run 5; 0.28% on run 11 before its ECO) | `make metrics-slice`, `make metrics-top` on the routed levels |
| Slice latency window at its clock pin | every instance inside one window: 270 to 310 ps at SS, 205 to 240 ps at FF (`doc/plan.rst`, Clock budget; early arrival against the lower edge, late against the upper) | missed at the upper edge: early arrivals 305.6 to 308.9 ps, late 351.6 to 355.7 ps at SS, late 272.4 to 276.5 ps at FF, all eight pins within 4.2 ps of each other; top run 8 had them at 320.2 to 333.5 ps (late, SS) and top run 5 (signed off) at 327.5 to 341.9 ps | `make metrics-top METRICS_FROM=route` on top run 11 before its ECO with slice run 17 final |
| Clock insertion, port to any clock pin | at most 595 ps | missed: 613.3 ps at SS at an SRAM clock pin of `bank_arb` in `u_slice6` (455.6 ps at FF); top run 8 with slice run 16 read 617.5 ps, top run 5 (signed off) 775.0 ps | `make metrics-top METRICS_FROM=route` on top run 11 before its ECO with slice run 17 final; `make metrics-top` on top run 5 |
| Skew across both levels | at most 100 ps | met before the top's ECO: 57.7 ps at SS and 66.8 ps at FF (slice alone 51.1 and 40.7 ps); top run 5 (signed off) read 203.3 ps and 124.7 ps | `make metrics-top METRICS_FROM=route` on top run 11 with slice run 17 final; `make metrics-top` on top run 5 |
| Channels between slices | at most 12 um | at most 10.824 um | `make metrics-top` on top run 5 |
| Scan chains | at most 2,500 flip-flops | slice 2,156 to 2,158 (4 chains, run 17), top 2,268 to 2,283 through run 14's slices and 269 in the ring domain (33 chains, 73,310 flip-flops, run 5); all shift through the final netlists | `make scan-sim-slice` on slice run 17, `make scan-sim-top` on top run 5 |
| Idle standard-cell power | at most 15% of full load | met: 7.67% on top run 5 (7.044 against 91.873 mW at TT), with every input port annotated from the bench; top run 4's 15.53% had left the ports at the power tool's default activity | `make metrics-power` on top run 5 (`ca5279a`) |
| Static IR drop | at most 2% a rail (0.4% slice, 1.6% top) | slice passes (run 14, supplies ideal at its M6 pins; 0.28% on run 10); top runs 4 and 5: VSS 1.73% (12.1 mV at `u_slice0`) misses 1.6%, VDD passes, from 1,820 VSS and 1,944 VDD bump points | `signoff run` on slice run 14, top run 4, and `signoff run --only power,ir,levels` on top run 5 |
| Cells a slice (estimate) | about 26,000 (engine about 220,000); sign-off ceiling 52,000 | 70,074 after synthesis at LANES 12, the smallest accepted value, so the engine is about 580,000 cells; the planned size is corrected to these figures in `doc/plan.rst` (Planned size), with the function kept (sign-off's size check passed) | slice run 14 |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes with the slice's port budgets, generated from its RTL and constraints (`make port-budgets`).
- The bit-exact reference model, which counts 88,244 scored blocks a frame for the busiest slice.
- The RTL of every unit of both levels, with 19 unit testbenches and a port-level slice bench, frozen at `7a0073a` with the outline derived in `doc/plan.rst` (RTL freeze).
- The top-level testbench: eleven runs, all passing on the RTL in 30.7 s together (`make sim`; 19.4 s in sign-off's bench check), with the top's coverage at 99.8% of lines and 98.9% of branches and the mutant bars met at the slice with one equivalent survivor.
- Constraints by level and mode, with written proofs for the flow's `scan_en` bounds (`doc/plan.rst`, Clocks and resets).
- A ring or core reset pulse that falls between two edges of its own clock is ignored by both halves of the register handshake (review finding R7).
- The slice's detailed route: with the SRAMs on the M4 track grid (lower edges on multiples of 2.16 um), slice run 10 routed to 475 violations in `bank_arb`'s logic, and the ECO stage's route took it to none; sign-off's routing, lvs, drc (88 of 440 windows), parasitics and gate-level checks pass on it (`2026-12-21-slice-run10`).
- Gate-level runs: 20 of 20 at each level, from three random initial states and from all ones, now that the slice's assertions wait for its reset and the bench judges no output before the reset has acted.
- The top's crossings between `core_clk` and `ring_clk`, its constant outputs and the slices' scan inputs (equiv) are described to sign-off, and those checks pass on top runs 4 and 5.
- The four-state reset simulation of slice run 17's final netlist (`make reset-sim`, 14 s), and scan shift through its four chains.
- The slice's clock slew and its `rtl` check, which slice run 17 passes, with the loaded tree buffers one size up and synthesis mapping register arrays element by element.
- The project's scripts on the routed levels (slice run 14, top run 5): scan shift through all 4 and 33 chains, cell mix, hold buffers, SLVT share, utilisation, channels and idle power (7.67%).
- The top's layout is what `make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7` gives: its ECO runs each repair, route attempt and pin release in a session of its own, and run 5's routed to no violation after one retry at `DRT-1231` (`2026-12-23-slice-run14-top-run5`).
- The project's own checks, each seen to fail on a bad case: the floorplan and scan check, the flow's log check, the scan shift simulation, the four-state reset simulation, and the metric scripts for cells, clocks, flat timing and idle power (`flow/metrics.mk`, `tests/checks.mk`).

Open:
- Sign-off of slice run 17 and top run 11. The slice's sign-off is SIGNOFF OPEN, with electrical its only open check. The top's ECO stopped after 46.5 minutes with a Tcl error, since its script (`routed_eco.tcl`) was changed while it ran, so the top has no ECO, final stage or sign-off yet, and issue 21's top sign-off on the slice's new views and the reset simulation of the top's final netlist are still to come.
- Clock insertion and the latency window: 613.3 ps against 595 and all eight slice pins 42 to 46 ps over the window's upper edge at SS (top run 11 before its ECO, with slice run 17). The slice's tree now ends at 257.6 ps behind its pin (run 16: 284.0 ps), since the loaded tree buffers go one size up, but the trunk's longest run took 75.6 ps against 59.6 ps in top run 8, so the router's jogs on the wide rule set the trunk's delay. Routing the trunk as special nets on tracks kept free for it is the next change (`runs/2026-12-24-slice-run17-top-run11.rst`).
- Slice electrical (run 17): slew over 320 ps on four loads of one `bank_arb` net (`net13778`, worst 348.5 ps at SS), about 50 um from a BUFx6f that the ECO's second round had sized up (runs 13 and 14: 42 pins on three nets). The ECO now puts such loads behind a buffer of their own from its second round on (`d369291`), which no flow has run yet.
- Top timing, electrical and clocks (run 5): setup -34.3 ps at SS on 5 endpoints in `det_merge`, 21 slew pins at the inputs of the ECO's own wire repeaters, port skew 75.9 ps against 47.05, and lockup latches with clock slew up to 302 ps. The `det_merge` grant (R11) and the lockup latches placed beside their clocks' sinks are in top run 8, whose global route ended at -52.1 ps on one endpoint (`u_pix_in/pix_tready`; run 7: -114.0 ps).
- Sign-off's `rtl` check at both levels (runs 14 and 5): the synthesis of those runs folded register arrays into one word. The flow now maps them element by element with every clock gate kept, which passed on trial netlists of both levels; runs 16 and 8 are built so and not yet signed off.
- `det_merge` ran without clock gates in top runs 4 and 5 (about 2.3 mW of the idle window). Its banks are now gated from registered enables (R11), which top run 8 carries and no power run has measured yet; idle power passed without them.
- Top IR drop (runs 4 and 5): VSS 1.73% at `u_slice0` against 1.6%, VDD passes. With the rails' bump arrays balanced and seven feed points across each pad, run 5 reads VSS 1.647% (`signoff run --only power,ir`, `896f288`).
- The top's mutants: 21 of 30 over all modules caught on the sign-off of top runs 4 and 5 (bar 26), 85% of control mutants (passes). Sign-off did not try the survivors for differences that no output uses, since the design is too large, and a retry on signoff 1.6d needed more memory than this machine has beside a flow run. On the same draw the design review found eight of the nine survivors change no output and one only moves cycles in a level of at least 897 x 124 (`doc/design_review.rst`).
- The top's ECO runs one round, since a round takes about 125 minutes (half of it in the router's single-threaded guide iterations). Every ECO in slice runs 14 to 17 and in top runs 5 and 11 lost its first route attempt to `DRT-1231` on a scan enable beside a new cell.
- Synthesis merges the eight slice reset registers of `reset_sync` and the core logic's into one register. Top run 11 holds it in the middle of the strip for global placement, which meets the slices' `rst_n` budget, but each slice is meant to have its own register.
- The top's mutants row was not tried again in this stop: the slice's ECO and sign-off and the top's route and ECO filled the machine's memory and cores the whole time.
- The slice is 2.7 times the estimated cell count (70,512 after synthesis), though sign-off's size check passes. The stage-2 operand path (`pair_gen`, `bank_arb`) is 43% of it (`doc/plan.rst`, Planned size).
- The tool traps met are in the run records: `GRT-0228` with a wide spacing in the trunk's rule, `DRT-0073` with the slices off the top's tracks, `DRT-0206` and `DRT-1231` in the slice's route, `GPL-0304` on a small fence, the router keeping `-droute_end_iter` from one call to the next and repeating the same violations for its whole schedule, and a Verilator internal error on the SAIF-traced bench.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: stripes, arithmetic, memories, units, clocks, sizes |
| `doc/interface.rst` | ports, stream formats, ring packets, registers, resets |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | clock reference of the port budgets, resets, ring, test and power for chip integration |
| `runs/` | the run table and a record of each run that decided something |

`flow/retired/` holds flow scripts that no build or CI step runs any more, kept with the commit that last ran them: `slice_route_post.tcl`, the slice route's second pass, ran up to `0fe500a`.

## Tools

The checks need the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Test

    make test

runs the checks that continuous integration runs: the model's self-test, the unit testbenches, coverage and its self-test, the four-state reset simulation of the RTL, the self-tests of the scan, reset and metric scripts, the port budget table's check and self-test, `signoff run --only lock,design,bench` at both levels and the slice's mutants, while the slice flow runs through placement beside them with the floorplan check and its self-test, and `signoff run --early` on the placed slice and on the top's synthesized netlist. In a clean clone with an empty `HOME`, `.ci/run` passed all 15 steps on `da0da1d`, `ae42c26`, `8354364` `c04a3bd` and `50c49f9` in 17, 18, 18, 16 and 17 minutes with its default threads, on `a263961`, `8470d1f`, `6102037` and `e6948a6` in 20, 18, 25 and 24 minutes with `FLOW_THREADS=4 CI_THREADS=3` beside other runs, and all 16 steps, the port budget table's among them, on `4ea4ef4`, `1462f07` and `3e32b61` in 34, 40 and 29 minutes with those threads beside the slice's route, ECO and sign-off, and on `6d27e50` in 16 minutes with its default threads; the slice's placement runs beside the other steps and is the longest of them. Other targets:

| target | what it does |
|---|---|
| `make sim RUN=workload` | builds the top-level bench with Verilator and runs one run (or `RUN=all`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | runs every unit testbench |
| `make coverage` | line and branch coverage of both levels from every bench |
| `make slice-place`, `make top-place` | the flow of each level through placement (`slice-cts`, `slice-grt`, `slice-final` and the same for the top go further) |
| `make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7` | the top placed and routed on the slice's views after its tree, beside a slice run; its ECO, final stage, sign-off and metrics read the routed slice's views (`make slice-views-final`) |
| `make scan-sim-slice`, `make scan-sim-top`, `make reset-sim` | the scan shift simulation and the four-state reset simulation (Icarus) of each level's final netlist, the top with the slice netlist in every instance and its resets released in both orders; `make reset-sim-rtl` runs the reset simulation on the RTL |
| `make metrics-slice`, `make metrics-top`, `make metrics-flat`, `make metrics-power` | cell mix, hold buffers, utilisation, channels, clock insertion and skew, flat timing and idle power; `METRICS_FROM=cts` or `route` reads a flow stage's databases instead of sign-off's |
| `make signoff` | each level to GDS, the sign-off command, then the project's own checks (hours; not in CI) |
| `make handoff`, `make handoff-selftest` | copies what each level's last sign-off judged into `build/handoff` (GDS, LEF, the slice's Liberty, netlists, SPEF, standalone SDC by level, mode and corner) with `MANIFEST.tsv`; runs no flow stage and fails on a view missing, empty or changed since sign-off |
| `make port-budgets`, `make port-budgets-check` | writes the slice's port budget table of the integration notes from its RTL and constraints, and fails when the table is stale or its self-test passes a bad case |
