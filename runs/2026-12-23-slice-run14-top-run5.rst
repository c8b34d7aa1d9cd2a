Slice run 14 and top run 5
==========================

The build folder of slice run 13 and top run 4 was still on the machine, so both levels started from their routed databases. Top run 4's ECO had left 693 violations. Its first route attempt stopped at ``DRT-1231``, and the retry called ``detailed_route`` a second time in the same session. That second call started from the router's state of the first one, and from its sixth iteration on it spent no time at all on the 693 violations that were left.

The ECO now runs each step in an OpenROAD session of its own (``09c2cb4``). The driver starts a session for the repair of each round, which writes the incrementally routed guides into ``5_eco_grt.odb``. A session for each route attempt reads that database, routes, fills and writes ``5_eco_routed.odb``. After ``DRT-1231``, a short session takes the wires off the failing pin's net in ``5_eco_grt.odb``, and the next attempt starts from the database again, as the route stage does. The driver refuses a result whose last router iteration left violations. The top's ECO also reads the slice's views by their content, so a slice run again to the same views leaves it up to date, and it runs on 14 threads of its own (``TOP_ECO_THREADS``), since it starts once the slice is routed.

Slice run 14
------------

Since ``routed_eco.tcl`` had changed, ``make slice-final`` ran the slice's ECO and final stage again on run 13's routed database, on 8 threads beside the top's ECO.

=========================  ===========  ============================================================
Stage                      Minutes      Result
=========================  ===========  ============================================================
ECO, round 1               about 48     as runs 12 and 13: setup -14.3 ps and 104 violations before; 15 ports buffered, 300 nets changed and 2,924 rerouted; router from 18,627 to 0 violations; after, setup -12.46 ps, hold +9.52 ps, 45 violations
ECO, round 2               about 50     36 nets changed and 398 rerouted; first attempt stopped at ``DRT-1231`` on ``u_bank_arb/word\[4\]\[18\]$_DFFE_PP_/SE``, second attempt from 2,555 to 0 violations; after, setup +11.97 ps, hold +9.96 ps, 42 violations
final                      4.2          GDS
views                      2.2          one corner a session
=========================  ===========  ============================================================

The first round repeated run 13 exactly. Run 13's second round had routed in the session of the first round, and the router kept its state from that call. Run 14's second round routed from the database in a new session, met ``DRT-1231`` on a scan enable pin in ``bank_arb`` and routed clean on its second attempt. Its wires therefore differ from run 13's. Setup and hold end within 0.04 ps of run 13's, and the 42 slew pins on ``bank_arb``'s three high-fanout nets remain.

The routed slice's views changed with it. The LEF is the same, and the timing views differ in 177 pins by at most 3.7 ps (``cfg_data[20]``'s setup at SS). The top's ECO had been started on run 13's views, so it was stopped after 100 minutes and started again on run 14's.

.. image:: 2026-12-23-slice-run14.png

The picture is ``make slice-final-image`` of run 14.

``signoff run signoff/pde_slice.toml -j 11 --record`` on run 14 (35 minutes) gave **SIGNOFF OPEN** with 24 checks passed. A first run on one thread beside the top's ECO was stopped after four hours in its gate-level runs, since the top's sign-off needed the slice's own verdict and power.

==============  ======  ===========================================================================
Check           Result  What it found
==============  ======  ===========================================================================
slack           PASS    setup +12.0 ps at SS, hold +8.9 ps
electrical      OPEN    slew over 320 ps on 42 pins at SS, 38 at TT and 39 at FF, worst 355.0 ps at ``u_bank_arb/_18783_/B1``, as run 13
clocks          OPEN    clock slew 71.7 ps at TT on 2 of 8,635 clock pins (``u_bank_arb/data_second[75]``), as runs 11 to 13
rtl             OPEN    2,552 of 8,132 registers and 282 of 1,400 macro inputs differ, from the unpacked arrays' names, as run 13
mutants         PASS    93.3% of all and 95.0% of control mutants by the bench alone
drc             PASS    88 of the 440 windows
power, ir       PASS    115.8 mW on the workload's load window
others          PASS    lock, placement, size, structure, grid, design, crossings, equiv, coverage, parasitics, corners, bench, macros, lvs, exceptions, constrained, sdc, routing, gatesim
==============  ======  ===========================================================================

The record check did not compare, since ``--record`` wrote run 14's 20 figures to ``runs/signoff.csv``.

The project's scripts on run 14:

==============================  ============================
Figure                          Run 14
==============================  ============================
SLVT share of cells             0.61%
hold buffers                    1.43% of cell area (1,888)
utilisation                     52.61% at start, 54.70% routed
slice latency at SS             333.1 ps at most
slice skew at SS and FF         88.9 ps and 54.6 ps
scan shift                      PASS, 4 chains of 2,158 to 2,159 flip-flops
==============================  ============================

Top run 5
---------

Top run 5 is top run 4 through the detailed route, whose stages were all up to date, with a new ECO and final stage on slice run 14's views (``make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7``, the ECO on its own 14 threads).

=======================  ===========  ===================================================================
Stage                    Min.         Result
=======================  ===========  ===================================================================
ECO repair, round 1      about 3      as run 4: setup -52.4 ps (TNS -668.3 ps), hold -13.1 ps and 44 violations before; 6 ports buffered, 77 buffers on 49 nets, 43 cells resized, 179 hold buffers; 615 nets changed and 2,669 rerouted
route, first attempt     about 45     from 6,575 to 828 violations; stopped at ``DRT-1231`` on ``u_cfg_regs/thresholds\[3\]\[6\]$_SDFFCE_PN0P_/SI`` in the third iteration, as in run 4
route, second attempt    84           after that pin's net lost its wires (it had kept them): 6,575, 829, 680, 57, 2 and 0 violations
after round 1            2            setup -34.27 ps (TNS -102.8 ps), hold +8.57 ps, 21 slew violations
final                    10.5         GDS
=======================  ===========  ===================================================================

The first attempt repeated run 4's first attempt to the same violation counts, on 14 threads where run 4 had 7. The second attempt, a new session on the database with the failing pin's net freed, passed the point where the first had stopped and converged. Its third and fourth iterations took the last violations in ``cfg_regs`` from 680 to 2. Of its 84 minutes, about 40 went to the router's guide iterations, which run on one thread.

The second round started as configured and was stopped during its route. Its repair had found 22 slew violations, 9 setup and 13 hold endpoints, and freed only 378 nets, but the router's first iteration took as long as in the first round, since it covers the whole die. At about 125 minutes a round, a second round would have left no time for the top's sign-off. The top's configuration now runs one round (``961275a``). The first round's result is exactly what a one-round ECO writes: the second round had not yet changed ``5_route.odb``, and its repair session had extracted and timed the first round's result, as the one-round ECO's last session does. The stage's stamp was then written with ``stage.py``'s own digest for the one-round command, checked against the route stage's stamp, which the same computation reproduces. ``make top-final`` then ran the final stage.

The worst slews after the first round are at the inputs of its own wire repeaters (``wire10427/A`` at 538 ps, ``wire10129/A`` at 517 ps), as in run 4. ``repair_design`` placed those repeaters on estimated wires.

.. image:: 2026-12-23-top-run5.png

The picture is ``layout_image.tcl`` on run 5's ``6_final.odb``, with the same settings as ``make top-final-image``.

``signoff run signoff/pde_top.toml -j 14 --record`` on run 5 (77 minutes, beside the slice's first sign-off on one thread, with up to 41 GB of swap in use) gave **SIGNOFF FAIL** with 22 checks passed. It ran before the slice's own run had finished, and that bore on three checks. Power counted each slice with nothing, since no run of the slice's own had stated its power (6.59 mW for the whole engine, against run 4's 933.1 mW with 115.8 mW a slice). The drop analysis then read VSS at 0.31% and VDD at 0.57%, so ir failed only because the pending row of run 4's drop no longer matched. Levels failed because no run of the slice's own had judged its GDS yet. Those three checks were run again once the slice's sign-off had ended (below).

==============  ======  ===========================================================================
Check           Result  What it found
==============  ======  ===========================================================================
slack           OPEN    setup -34.3 ps at SS on 5 of 9,715 endpoints (``u_det_merge/queue_count[0][3]`` to ``merge_data[10]``), 103.8 ps in all; hold passes at every corner
electrical      OPEN    21 slew pins at SS, 12 at TT and 9 at FF, worst 538.0 ps at ``wire10427/A``, as run 4
clocks          OPEN    port skew 75.9 ps at SS (11 of 168 port registers, ``u_pix_in/port_kind[0]``); clock slew 302.2 ps at TT on 30 of 4,262 clock pins (``scan_lockup_18_0`` first), as run 4
mutants         OPEN    21 of 30 over all modules (bar 26), control passes; survivors again not tried for differences that no output uses (the design is too large), so the row stays a tool row
rtl             OPEN    2,369 of 4,004 registers and 15 of 952 macro inputs differ, as run 4
ir              FAIL    see above
levels          FAIL    see above
routing, lvs    PASS    the ECO's route now has no violation
drc             PASS    784 of the die's 3,916 windows
macros          PASS    with the LEF that the top was built with
others          PASS    lock, size, placement, structure, crossings, design, parasitics, corners, bench, equiv, coverage, exceptions, constrained, sdc, gatesim, power, grid, goals
==============  ======  ===========================================================================

The project's scripts on run 5:

====================================  ========================================================
Script                                Result
====================================  ========================================================
``make scan-sim-top``                 PASS, 33 chains, 73,310 flip-flops
``make reset-sim``                    PASS, 3 runs
``make metrics-top``                  SLVT 2.53%, hold buffers 3.05%, channels up to 10.824 um (pass); insertion 775.0 ps at SS against 595, skew 203.3 ps at SS and 124.7 ps at FF against 100, slice pins at 327.5 to 341.9 ps at SS against 240 to 300 (missed)
``make metrics-flat``                 setup -96.8 ps at SS (9 endpoints, slice scan inputs first; ``det_merge`` at -34.3 ps), +117.7 ps at FF; hold +15.7 ps at SS and +8.6 ps at FF; 2,965 drivers without full parasitics
``make metrics-power``                7.044 mW idle against 91.873 mW at full load for the standard cells at TT, 7.67% (pass)
====================================  ========================================================

Idle power
----------

Run 4's 15.53% was mostly an artefact of the script. The traced bench keeps no signal for the top's own ports, so ``metrics-power`` had annotated none of them. Every input then took OpenSTA's default activity of 0.1 toggles a cycle, ``scan_en`` among them, which reaches the scan enable of every flip-flop and clock gate. A breakdown by instance on run 4's netlists put that at about 7.6 mW of the 15.45 mW idle window. The script now takes each port's activity from the units' copies of it and fails when a port has none (``ca5279a``, with a bad case in its self-test). On run 5 it reads 7.67%. The breakdown also showed that ``det_merge``'s 1,735 flip-flops are clocked in the idle window, since the flow leaves that unit without clock gates (``CLOCK_GATE_UNGATED``); they and their clock buffers take about 2.3 mW of it. All slice gates and the top's 311 gates are closed there.

Once the slice's sign-off had ended, ``signoff run signoff/pde_top.toml -j 14 --only power,ir,levels --out build/signoff-only/top-power-ir`` ran the three checks again on run 5 (16 minutes). Power now counted each slice with the 115.8 mW of its own run (933.1 mW in all, as run 4). The drop then read VSS 1.73% (12.1 mV at ``u_slice0``) against 1.6%, as in run 4, and VDD passed, so ``pde_top:ir`` stays open. Levels reads OPEN, the slice's own verdict.

Next: buffer or upsize from the extracted slews in the ECO (slice 42 pins, top 21), place each lockup latch beside the register whose clock it takes, balance the gated registers into the tree's target, gate ``det_merge`` again, and take the rtl check's array names into synthesis.

The full run's ``--record`` wrote its figures to ``runs/signoff.csv``. Its top power (6.59 mW, without the slices) was put back to 933.081 mW, run 4's recorded figure, which the rerun of the power check repeated (933.08 mW), so that the next comparison is made against the engine's power.
