# Mandalay-PDE

Mandalay-PDE is the pedestrian detection engine of an automotive front-camera SoC. Eight identical stripe slices (`pde_slice`, hardened once and placed eight times) extract gradient histograms and score every 24 x 64 window of the scaler's image pyramid in two SVM stages (HOG, then Sparse FIND). A shared top (`pde_top`) cuts each row into stripes, broadcasts weight loads, carries the configuration ring, gates the slice clocks and merges the detections into one stream. The engine is implemented in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![Top run 11, final](runs/2026-12-25-top-run11-final.png)

The engine is **not signed off**: the slice is, the top is not. Slice run 19 reached **SIGNOFF PASS** with 28 checks passed (flow of `4c14b4a`, `runs/2026-12-25-slice-run19.rst`). The last full sign-off of the top is top run 11 with slice run 19, **SIGNOFF OPEN** with 26 checks passed and `electrical`, `ir` and `mutants` open (flow of `43b4326`, final stage run again on slice run 19; `runs/2026-12-25-slice-run19.rst`). The RTL is frozen at `LANES` = 12 with the slice outline of 210.6 x 194.4 um and the top of 890 x 440 um (`doc/plan.rst`, Sizes and margins, RTL freeze). Since then `det_merge`'s grant path and clock gates and a constant bit of `ring_node` changed (review rows R11 and R12), synthesis maps register arrays element by element, and the clock trees and the latency window were derived again (`doc/plan.rst`, Clock budget; review rows C1 to C17).

The layouts are slice run 19 (`runs/2026-12-25-slice-run19.rst`: run 17's ECO repeated, then one buffer moved to its loads by the new `slice-move` stage) and top run 11, routed on the views of the slice's tree stage and finished by a two-round ECO on slice run 17's final views (`runs/2026-12-25-top-run11-signoff.rst`), with its final stage run again on slice run 19. The top meets setup and hold in sign-off and in the flat timing of both netlists, and its `clocks` and `rtl` checks pass. Across both levels the clock meets skew (70.8 ps at SS, 76.2 ps at FF) and misses insertion (625.9 ps at SS against 595) and the latency window. Where a figure below comes from these runs, its row says so.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| Throughput (bench workload, cycles a block) | at most 400 | 276 | bench `workload`, LANES 12 |
| Selected pairs a block (bench workload) | at least 64 | 67 | bench `workload` |
| Windows alive when a block is scored | at least 25% | 87% (19.3 windows of about 22) | bench `workload` |
| Coverage, lines and branches | at least 90% at each level | slice 99.7% and 99.3% by the bench alone (slice runs 10 and 12), top 99.8% and 98.8% (`77c3fdb`); 100% and 100% with the unit benches (`make coverage`) | `signoff run` on slice run 10, `signoff run --only coverage` on `77c3fdb`, `make coverage` |
| Mutants caught | 85% of 30, 70% of 20 | slice 93.3% of all and 95.0% of control mutants by the bench alone (survivor 100 is equivalent, `doc/design_review.rst`); top 21 of 30 (70%) and 85% of control; sign-off did not finish its proofs on the top's survivors, whose Yosys runs were killed for memory in both of top run 11's sign-offs | `signoff run` on slice runs 13 and 14 and top runs 4, 5 and 11 |
| Slice starting utilisation | 54% | 52.67% at the floorplan (210.6 x 194.4 um, frozen), 54.99% routed | `make metrics-slice`, slice run 19 |
| Slice timing | no negative slack | met: setup +6.6 ps, hold +8.7 ps, in both modes at every corner (sign-off passes) | `signoff run` on slice run 19 (`4c14b4a`), `2026-12-25-slice-run19` |
| Top timing | no negative slack | met on top run 11: setup +3.2 ps and hold +5.9 ps in sign-off, in both modes at every corner; flat timing of both netlists: `func` setup +3.2 ps at SS and +181.3 ps at FF, hold +22.2 ps (SS) and +5.9 ps (FF), `shift` setup +555.8 ps (SS), hold +5.9 ps (FF) | `signoff run` on top run 11 with slice run 19, `make metrics-flat` on top run 11 with slice runs 17 and 19 (the same figures) |
| SLVT share | at most 28% of cells | slice 2.23% (run 19), top 8.95% (run 11) | `make metrics-slice`, `make metrics-top` on the routed levels |
| Hold buffers | at most 10% of cell area | slice 1.71% (run 19), top 0.45% (run 11) | `make metrics-slice`, `make metrics-top` on the routed levels |
| Slice latency window at its clock pin | every instance inside one window: 270 to 310 ps at SS, 205 to 240 ps at FF (`doc/plan.rst`, Clock budget; early arrival against the lower edge, late against the upper) | missed at the upper edge: late arrivals 354.0 to 368.4 ps at SS and 275.4 to 289.6 ps at FF, early 307.1 to 319.2 ps at SS; the flow's extraction of top run 11 before its ECO read 351.6 to 355.7 ps (late, SS) | `make metrics-top` on top run 11 with slice run 17 |
| Clock insertion, port to any clock pin | at most 595 ps | missed: 625.9 ps at SS at an SRAM clock pin of `bank_arb` in `u_slice6` (468.7 ps at FF); top run 5 read 775.0 ps | `make metrics-top` on top run 11 with slice runs 17 and 19 (the same figures) |
| Skew across both levels | at most 100 ps | met: 70.8 ps at SS and 76.2 ps at FF (slice alone 51.1 and 40.7 ps); top run 5 read 203.3 ps and 124.7 ps | `make metrics-top` on top run 11 with slice runs 17 and 19 |
| Channels between slices | at most 12 um | at most 10.824 um | `make metrics-top` on top run 11 |
| Scan chains | at most 2,500 flip-flops | slice 2,156 to 2,158 (4 chains, 8,630 flip-flops, run 19), top 33 chains of 266 to 2,284 through run 19's slices, 73,269 flip-flops (run 11); all shift through the final netlists | `make scan-sim-slice` on slice run 19, `make scan-sim-top` on top run 11 with slice run 19 |
| Idle standard-cell power | at most 15% of full load | met: 6.69% on top run 11 (6.614 against 98.930 mW at TT with slice run 19), with every input port annotated from the bench | `make metrics-power` on top run 11 |
| Static IR drop | at most 2% a rail (0.4% slice, 1.6% top) | slice passes (run 19: VDD 0.283%, VSS 0.275%); top run 11 (with slice run 17 and with run 19): VSS 1.6863% (11.8 mV at `u_slice0`) misses 1.6%, VDD passes, from 4,410 VSS and 4,320 VDD feed points | `signoff run` on slice run 19 and top run 11 |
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
- The four-state reset simulation of the final netlists (`make reset-sim`): slice run 19 alone (30 s), and top run 11 with slice run 19's netlist in every instance and its resets released in both orders (189 s).
- The slice's sign-off: slice run 19 passes every check of `signoff run`, `electrical` now too, after the `slice-move` stage moved the BUFx6f of `bank_arb`'s four slew misses to the centre of its loads and routed only its two nets again (4 slew pins to none, setup +6.54 to +6.57 ps on the flow's extraction).
- The slice's clock slew and its `rtl` check, which slice runs 17 and 19 pass, with the loaded tree buffers one size up and synthesis mapping register arrays element by element.
- The project's scripts on the routed levels (slice run 19, top run 11): scan shift through all 4 and 33 chains, cell mix, hold buffers, SLVT share, utilisation, channels, skew across both levels, flat timing of both netlists in both modes and idle power (6.69%).
- The top's layout is what `make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7 TOP_ECO_THREADS=7` gives: its ECO runs two rounds, each repair, route attempt and pin release in a session of its own, and top run 11's second round (on the first round's database, by the same sessions) took setup from -24.0 to +3.2 ps on its own extraction (`2026-12-25-top-run11-signoff`).
- The project's own checks, each seen to fail on a bad case: the floorplan and scan check, the flow's log check, the scan shift simulation, the four-state reset simulation, and the metric scripts for cells, clocks, flat timing and idle power (`flow/metrics.mk`, `tests/checks.mk`).

- Top timing, clocks and `rtl` on top run 11: sign-off's slack, clocks and rtl checks pass, and the flat timing of both netlists passes in both modes at SS and FF.

Open:
- Sign-off of top run 11 with slice run 19: SIGNOFF OPEN with 26 checks passed; `electrical`, `ir` and `mutants` are open on their pending rows, and `levels` passes on the slice's SIGNOFF PASS.
- The top's ECO stage reads the slice's views by content, and slice run 19's differ from run 17's in the fourth decimal of a few picoseconds, so `make top-final` would run the top's ECO again (about 100 minutes). It was not run again: the top's final stage was run on its own with run 19's views and GDS, from its command in `make -n`.
- `flow/scripts/driver_move.tcl` repeats about 30 lines of `routed_eco.tcl` (its sessions and extraction); a shared file changes `routed_eco.tcl` and so reruns both levels' ECO stages, and waits for the next of them.
- Clock insertion and the latency window: 625.9 ps against 595, and all eight slice pins 44 to 58 ps over the window's upper edge at SS and 35 to 50 ps at FF (top run 11 with slice run 17, sign-off's extraction). The kit's extraction rules hold one width for each layer, so the trunk's 0.16 um wires on M6 and M7 read the minimum-width 11.9 ohm/um. With the trunk's resistance scaled to M8's 8.4 ohm/um, the pins came within 3 ps of the window (`runs/2026-12-25-top-run11-signoff.rst`), but the requirements keep the top's signals and clocks on M7 and below, with M8 and M9 for power, so the trunk's resistance has to come down on M6 and M7 (shorter spans or another topology), which needs the top run again from its tree.
- Top electrical (run 11): slew over 320 ps on 18 pins at SS (worst 523.7 ps), all on nets that a `scan_in` or `ring_in_data` port on the north edge drives about 200 um down the channel between `u_slice5` and `u_slice6` from the port budget's BUFx2. The channels hold no rows, so no buffer can stand near those pins. Their slew follows their capacitance, which their neighbours on the pins' 0.096 um pitch double; two reroutes of those nets on M7, tried on a copy of the top, left them worse (`runs/2026-12-25-slice-run19.rst`).
- Idle power now counts `det_merge`'s gated banks (R11): 6.69% on top run 11, against 7.67% on top run 5 without them.
- Top IR drop (run 11): VSS 1.6863% at `u_slice0` against 1.6%, VDD passes (run 5: 1.647%). Sign-off's drop analysis reports each slice as one point at its centre: 11.8 mV at `u_slice0` and `u_slice4`, 7.4 mV at `u_slice1` and `u_slice5`, at most 3.25 mV at a top cell. The grid over the slices is next, which needs the top run again from its floorplan.
- The top's mutants: 21 of 30 over all modules caught on the sign-off of top runs 4, 5 and 11 (bar 26), 85% of control mutants (passes). Sign-off's proofs on the survivors did not finish: in top run 11's sign-off both Yosys runs were killed for memory, a run of the check alone reached 31 GB in 10 minutes beside the top's final stage and was stopped, and in the sign-off with slice run 19 (-j 8, nothing else on the machine) the equivalence proof's Yosys was killed at 19.5 GB while the other survivor run's peaked at 31.6 GB. On the draw of runs 4 and 5 the design review found eight of the nine survivors change no output and one only moves cycles in a level of at least 897 x 124 (`doc/design_review.rst`).
- Every ECO in slice runs 14 to 18 and in top runs 5 and 11 lost its first route attempt to `DRT-1231` on a scan enable beside a new cell. An edit of `routed_eco.tcl` while an ECO session runs stops that session with a Tcl error once its commands end, as in top run 11's first ECO and slice run 18.
- Synthesis merges the eight slice reset registers of `reset_sync` and the core logic's into one register. Top run 11 holds it in the middle of the strip for global placement, which meets the slices' `rst_n` budget, but each slice is meant to have its own register.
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

`flow/retired/` holds flow scripts that no build or CI step runs any more, kept with the commit that last ran them: `slice_route_post.tcl`, the slice route's second pass, ran up to `0fe500a`; `port_reroute.tcl` and `port_guides.py`, which routed the north input ports' nets again on M7, ran only as trials on a copy of top run 11 and left those nets' slew worse (their headers give the figures).

## Tools

The checks need the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Test

    make test

runs the checks that continuous integration runs: the model's self-test, the unit testbenches, coverage and its self-test, the four-state reset simulation of the RTL, the self-tests of the scan, reset and metric scripts, the port budget table's check and self-test, `signoff run --only lock,design,bench` at both levels and the slice's mutants, while the slice flow runs through placement beside them with the floorplan check and its self-test, and `signoff run --early` on the placed slice and on the top's synthesized netlist. In a clean clone with an empty `HOME`, `.ci/run` passed all 15 steps on `da0da1d`, `ae42c26`, `8354364` `c04a3bd` and `50c49f9` in 17, 18, 18, 16 and 17 minutes with its default threads, on `a263961`, `8470d1f`, `6102037` and `e6948a6` in 20, 18, 25 and 24 minutes with `FLOW_THREADS=4 CI_THREADS=3` beside other runs, and all 16 steps, the port budget table's among them, on `4ea4ef4`, `1462f07` and `3e32b61` in 34, 40 and 29 minutes with those threads beside the slice's route, ECO and sign-off, on `6d27e50` and `0de28dc` in 16 and 17 minutes with its default threads, on `4c14b4a` in 17 minutes with `FLOW_THREADS=4 CI_THREADS=3` beside the slice's final stage and sign-off, and on `93fc948` in 18 minutes with its default threads; the slice's placement runs beside the other steps and is the longest of them. Other targets:

| target | what it does |
|---|---|
| `make sim RUN=workload` | builds the top-level bench with Verilator and runs one run (or `RUN=all`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | runs every unit testbench |
| `make coverage` | line and branch coverage of both levels from every bench |
| `make slice-place`, `make top-place` | the flow of each level through placement (`slice-cts`, `slice-grt`, `slice-final` and the same for the top go further) |
| `make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7 TOP_ECO_THREADS=7` | the top placed and routed on the slice's views after its tree, beside a slice run, with its ECO on seven threads; its ECO, final stage, sign-off and metrics read the routed slice's views (`make slice-views-final`) |
| `make scan-sim-slice`, `make scan-sim-top`, `make reset-sim` | the scan shift simulation and the four-state reset simulation (Icarus) of each level's final netlist, the top with the slice netlist in every instance and its resets released in both orders; `make reset-sim-rtl` runs the reset simulation on the RTL |
| `make metrics-slice`, `make metrics-top`, `make metrics-flat`, `make metrics-power` | cell mix, hold buffers, utilisation, channels, clock insertion and skew, flat timing and idle power; `METRICS_FROM=cts` or `route` reads a flow stage's databases instead of sign-off's |
| `make signoff` | each level to GDS, the sign-off command, then the project's own checks (hours; not in CI) |
| `make handoff`, `make handoff-selftest` | copies what each level's last sign-off judged into `build/handoff` (GDS, LEF, the slice's Liberty, netlists, SPEF, standalone SDC by level, mode and corner) with `MANIFEST.tsv`; runs no flow stage and fails on a view missing, empty or changed since sign-off |
| `make port-budgets`, `make port-budgets-check` | writes the slice's port budget table of the integration notes from its RTL and constraints, and fails when the table is stale or its self-test passes a bad case |
