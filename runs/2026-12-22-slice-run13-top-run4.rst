Slice run 13 and top run 4
==========================

The machine came back with an empty build folder again, so both levels were built from nothing on the flow of ``c254014``. Three changes since runs 12 and 3 bear on them:

- The ECO runs up to two rounds (``ECO_ROUNDS = 2``). A second round repairs on the first one's extraction, and starts only while slew, capacitance or fanout limits are broken or slack is negative.
- The top's ECO, final stage, sign-off and metrics read the routed slice's views (``make slice-views-final`` into ``build/flow/pde_slice/abstract_final``), whichever views the top was placed and routed on. ``signoff help closing`` warns that the tree stage's views can hide hold at the top. Here the routed views differ little from the tree stage's: ``det_valid``'s clock to output at FF is 266.0 ps against 268.6 ps, and ``in_data[0]``'s hold 130.8 ps against 136.7 ps.
- The ECO's retry after ``DRT-1231`` looks the pin up under the name as the router prints it (``255d6dd``).

The slice ran with 8 threads, and the top beside it with 7 on the slice's tree-stage views (``make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7``).

Slice run 13
------------

=========================  ===========  ============================================================
Stage                      Minutes      Result
=========================  ===========  ============================================================
synthesis                  2.1          70,074 cells, as runs 10 to 12
floorplan                  0.5          52.61% starting utilisation
placement                  8.7
clock tree                 2.0          setup +5.4 ps, hold +9.8 ps after repair
global route               7.9          no overflow, 678,246 um
detailed route             82.0         554,424 um, second pass ended at the same 475 violations as runs 10 to 12
ECO, round 1               about 60     as run 12: before, setup -14.3 ps and 104 slew, capacitance and fanout violations; 15 ports buffered; 300 nets changed and 2,924 rerouted; after, setup -12.46 ps, hold +9.52 ps, 45 violations
ECO, round 2               about 26     36 nets changed and 398 rerouted, router from 2,583 to 0 violations; after, setup +11.98 ps, hold +9.92 ps, 42 violations
final                      3.8          GDS
=========================  ===========  ============================================================

The run repeated run 12 through the first ECO round, which shows that the flow repeats exactly at a fixed thread count. The ECO took 86 minutes against 31 in run 12 because it shared the machine with the top's detailed route.

The second round closed setup. Its repair saw the last ``bank_arb`` path at -12.5 ps on extracted wires and fixed it. It did not fix the slew misses. They sit on three buffered nets in ``bank_arb`` with 27 to 35 loads each (``net13511`` behind ``wire13516``, a ``BUFx12f``, ``net7946`` behind a ``BUFx5`` and ``net11002`` behind a ``BUFx6f``). ``repair_design`` times a changed net on estimated wires, and on those these nets pass, so neither round touches them. The extracted slews reach 355 ps against 320. A larger slew margin for the ECO, or sizing from the extracted slews, is the next fix.

.. image:: 2026-12-22-slice-run13.png

The picture is ``make slice-final-image`` of run 13.

``signoff run signoff/pde_slice.toml -j 6 --record`` (38 minutes, beside the top's ECO) passed 23 checks. Its verdict was **SIGNOFF FAIL**, but only because ``pde_slice:slack`` still stood in ``signoff/pending`` while slack passed. With that row removed, ``signoff run signoff/pde_slice.toml -j 4`` ran again on the same layout (56 minutes, at low priority beside the top's ECO) and gave **SIGNOFF OPEN**, with 25 checks passed, the record check among them (22 figures within 2% of ``runs/signoff.csv``):

==============  ======  ===========================================================================
Check           Result  What it found
==============  ======  ===========================================================================
slack           PASS    setup +12.0 ps at SS, hold +9.9 ps
electrical      OPEN    slew over 320 ps on 42 pins at SS, 38 at TT and 40 at FF, worst 355.3 ps at ``u_bank_arb/_18783_/B1``
clocks          OPEN    clock slew 71.8 ps at TT on 2 of 8,635 clock pins (``u_bank_arb/data_second[75]``), as in runs 11 and 12
rtl             OPEN    2,552 of 8,132 registers and 282 of 1,400 macro inputs differ, from the unpacked arrays' names (see below)
drc             PASS    88 of the 440 windows
mutants         PASS    93.3% of all and 95.0% of control mutants by the bench alone
others          PASS    lock, placement, size, structure, design, grid, crossings, lvs, parasitics, corners, equiv, coverage, exceptions, constrained, sdc, bench, routing, macros, power, ir, gatesim, record
==============  ======  ===========================================================================

The project's scripts on run 13: ``make scan-sim-slice`` shifted through all 4 chains (2,159, 2,159, 2,159 and 2,158 flip-flops). ``make metrics-slice`` gave these figures:

==============================  ============================
Figure                          Run 13
==============================  ============================
SLVT share of cells             0.61%
hold buffers                    1.43% of cell area (1,888)
utilisation                     52.61% at start, 54.70% routed
slice latency at SS             243.5 to 332.4 ps
slice skew at SS and FF         88.9 ps and 54.6 ps
==============================  ============================

Array names and the rtl check
-----------------------------

read_slang turns each unpacked register array into a Yosys memory. Synthesis's memory pass then joins the element writes into wide ports, and ``opt_mem_widen`` folds the whole array into one word. For example, ``logic [15:0] data_nibble_hot [12]`` becomes one 192-bit word whose flip-flops are named ``data_nibble_hot[0][0]`` to ``[0][191]``, so sign-off's rtl check can't pair them with the RTL's ``[l][x]``. The same pass's ``memory_dff`` also moves a register that follows an array read into the read port.

A trial outside the flow ran synth's coarse steps by hand with ``memory -nowiden -nordff`` in place of synth's memory pass. On the slice's netlist from that synthesis, ``signoff run --only rtl`` passed all 7 items, with 2 of 27,508 points resting on random runs. The slice had 70,740 cells and the same 81 clock gates. At the top, though, that synthesis left 22 of the 56 clock gates out. An array element with a reset got its reset ahead of its enable, which ``clockgate`` can't gate, and that took 512 of ``cfg_regs``'s ``thresholds_next`` flip-flops off their gates. Running ``opt_dff -nosdff`` on the memory's flip-flops kept all 56 gates, and the top's rtl check then fell to 1 difference in 4,246 registers. That one is ``answer_cmd[7]``, which only ever loads 1 and so is held at 1 by synthesis. On the slice, however, the same step brought 2,688 differing registers back (``win_score``'s ``queue1_*``, ``slice_ctrl``'s ``alive_windows``). Neither variant is in the flow yet. The next step is to apply the ``opt_dff`` step only to the arrays that have a reset.

Top run 4
---------

Top run 4 repeats top run 3 through the detailed route, on the same flow for those stages. Its first try freed ``pix_tready``'s register from the anchoring, since run 3's global route had left its one miss there (-111.0 ps). With that register free, ``pix_in``'s logic moved. The tree stage's repair then ended at -63.7 ps against run 3's +2.1 ps, and global route's repair stalled at -158 ps on 194 endpoints. The misses were ``stripe_dist``'s ``route_targets`` and gate enables, launched by ``pix_in``'s registers. Those registers sit behind a gate on the tap with six delay cells and are clocked about 250 ps after ``stripe_dist``'s gates (848.7 ps against 590 ps at SS on placement's wires). That try was stopped in global route, the register was anchored again (``c254014``), and the top ran from placement once more.

=======================  ===========  ===================================================================
Stage                    Min.         Result
=======================  ===========  ===================================================================
synthesis, floorplan     1.0          from the first try; the same as run 3
placement                9.6          68 port registers held beside their pins; setup +0.20 ps at SS, as run 3
tree                     2.3          setup +2.07 ps, hold +9.59 ps after 681 hold buffers, as run 3
global route             12.0         no overflow, 448,212 um; repair left -111.0 ps at ``pix_tready``'s register, as run 3
detailed route           136.7        7,997 to 0 violations in nine iterations, 403,566 um, as run 3; slower because it shared the machine with the slice's route and ECO
ECO, round 1             about 129    before: setup -52.4 ps (TNS -668.3 ps), hold -13.1 ps, 44 violations, the same as run 3 with the routed slice's views; 6 ports buffered, 615 nets changed and 2,669 rerouted
ECO, round 2             stopped      for time, as it started
final                    10           GDS
=======================  ===========  ===================================================================

Run 3's ECO stopped at ``DRT-1231`` because it looked the pin up under the wrong name. Run 4's ECO found the pin (``u_cfg_regs/thresholds\[3\]\[6\]$_SDFFCE_PN0P_/SI``), took the wires off its net and routed again. The retry started over from the router's first iteration (7,270 violations) and stayed at 693 from its sixth iteration to its last. The ECO did not read that count and wrote the database anyway. After the first round its own extraction read setup -34.5 ps (TNS -123.8 ps), hold +8.6 ps and 21 slew violations. The worst slew was 538 ps, at the inputs of the first round's own wire repeaters, where ``repair_design`` had timed the rerouted nets on estimated wires.

The second round then started. It was stopped, since a second route of the same kind would have left no time for the top's sign-off, and the final stage (``do-finish do-gds``, the command that ``make top-final`` runs) was run on the first round's database. ``make`` would run both rounds, so run 4's GDS is not what ``make top-final`` gives.

The 693 violations are 467 metal spacing, 84 end-of-line keep-outs, 51 shorts, 44 rect-only, 26 rechecks, 14 end-of-line spacings and 7 cut spacings. Most lie on M1 to M3 between x = 420 and 480 um, in ``cfg_regs``'s logic, with 12 on M6 near x = 200 um. ``routed_eco.tcl`` now stops when the router's last iteration leaves violations. Run on top run 4's log, its test reads 693, and on slice run 13's it reads 0.

.. image:: 2026-12-22-top-run4.png

The picture is ``layout_image.tcl`` on run 4's ``6_final.odb``, with the same settings as ``make top-final-image``.

``signoff run signoff/pde_top.toml -j 14 --record`` on run 4 (70 minutes, with the machine to itself and 72 GB of swap, 36 GB of it used by the mutants' two proofs) gave **SIGNOFF FAIL** with 21 checks passed:

==============  ======  ===========================================================================
Check           Result  What it found
==============  ======  ===========================================================================
macros          FAIL    the routed slice's LEF differs from the tree stage's LEF that the top was built with (obstructions on the threshold-voltage layers); the configuration now gives the LEF the top was built with, and ``signoff run --only macros`` then passed
ir              FAIL    VSS 1.73% (12.1 mV at ``u_slice0``) against 1.6%, VDD passes; the pending row of run 2 had been taken out, since ``--only ir`` had read 0.67% on run 2's layout with the new bump phase
slack           OPEN    setup -34.5 ps at SS on 8 of 9,715 endpoints (``u_det_merge/queue_count[0][3]`` to ``merge_data[10]``), TNS -124.6 ps; hold passes at every corner
electrical      OPEN    21 slew pins at SS, 12 at TT, 9 at FF, worst 538.0 ps at ``wire10427/A``
clocks          OPEN    port skew 75.9 ps at SS (11 of 168 port registers, ``u_pix_in/port_kind[0]``); clock slew up to 302.2 ps at TT on 30 of 4,262 clock pins, lockup latches first
mutants         OPEN    21 of 30 over all modules (bar 26), control 85% (passes); survivors not tried for differences that no output uses (the design is too large)
rtl             OPEN    2,369 of 4,004 registers and 15 of 952 macro inputs differ (unpacked arrays' names; the slices' ``rst_n`` and ``cfg_valid``)
levels          OPEN    the slice's own report says OPEN
routing, lvs    PASS    although the ECO's router reported 693 violations
drc             PASS    784 of the die's 3,916 windows
others          PASS    lock, size, placement, structure, design, crossings, equiv, parasitics, corners, bench, constrained, exceptions, sdc, coverage, gatesim, power, grid, goals
==============  ======  ===========================================================================

The worst clock slew is at ``scan_lockup_18_0``, a lockup latch at x = 165 um on the net of one of ``cfg_regs``'s gated branches, whose other sinks lie at x = 417 to 422 um and whose buffer stands at x = 333 um. The stitching places a lockup latch beside the next chain segment, and the tree does not see it as a sink to balance.

The project's scripts on run 4:

====================================  ========================================================
Script                                Result
====================================  ========================================================
``make scan-sim-top``                 PASS, 33 chains, 73,310 flip-flops (2,268 to 2,283 through the slices, 269 in the ring domain)
``make reset-sim``                    PASS, 3 runs
``make metrics-top``                  SLVT 2.53%, hold buffers 3.05%, channels up to 10.824 um (pass); insertion 774.9 ps at SS against 595, skew 203.9 ps at SS and 124.7 ps at FF against 100, slice pins at 327.5 to 342.1 ps at SS against 240 to 300 (missed)
====================================  ========================================================

Next for the top: make the ECO's router converge (fewer freed nets around ``cfg_regs``, or a retry that keeps the first attempt's wires), give repair a slew margin that covers the extracted wires, place each lockup latch beside the register whose clock it takes, and balance the gated registers into the tree's target.

``make metrics-flat`` on run 4 timed both netlists flat with each slice's parasitics. It gave setup -97.3 ps at SS (TNS -431.2 ps, 12 endpoints) and +117.2 ps at FF, and hold +14.9 ps at SS and +8.6 ps at FF (top run 2: -885.8 ps and -504.9 ps). The worst four endpoints are scan inputs of registers in ``u_slice4`` and ``u_slice5``. They are timed because the functional SDC that the script reads leaves ``scan_en`` free. The first functional path is ``det_merge``'s at -34.5 ps, as in sign-off. The script still fails on 2,965 drivers without full parasitics. ``make metrics-power`` on run 4 read 15.447 mW idle against 99.431 mW at full load for the standard cells at TT, which is 15.53% against the 15% limit (top run 2: 13.51%), with 98.7% of the flip-flops annotated in both windows. Why it rose was not traced.
