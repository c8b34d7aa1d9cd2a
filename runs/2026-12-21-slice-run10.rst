Slice run 10: SRAMs on the M4 track grid, and a routed slice with no violation
==============================================================================

Run 10 took ``pde_slice`` from RTL to GDS from an empty build folder, on the flow of ``a263961`` (8 threads): the SRAMs' lower edges on multiples of 2.16 um (``8e79d39``), the route stage's second pass with the router's whole schedule, and the routed-database ECO stage (``slice-eco``) in front of the final stage. The RTL is that of the freeze with the slice's assertions held until its reset has been seen (``a263961``: the register that enables them has no load in synthesis, so the netlist is the frozen one).

Cause that run 10 answers
-------------------------

In run 9, 13 of the 17 SRAMs stood 24 or 36 nm off the M4 track grid. Each fakeram pin is a 24 nm square at 0.060 + 0.288 k um above the macro's lower edge, and the M4 tracks lie at 0.012 + 0.048 k um, so only a macro whose lower edge is 0.012 um above a multiple of 0.048 um has its pins on tracks; with the rows at 0.27 um, the edges that meet both lie 2.16 um apart. Counted by macro, the 13 off-grid macros carried nearly all of run 9's 1,479 violations and all 95 open nets; banks 1 and 8, the line buffers and the score memories, which happened to lie on the grid, carried none. ``slice_macros.tcl`` now puts every lower edge on that grid.

The run
-------

=========================  ===========  ============================================================
Stage                      Minutes      Result
=========================  ===========  ============================================================
synthesis                  2.1          70,595 cells, as the frozen netlist
floorplan                  0.5          SRAMs on the 2.16 um grid; 52.61% starting utilisation
placement                  9.9          69,737 cells after repair
clock tree                 2.3          setup +5.4 ps, hold +9.8 ps after repair; 1,503 hold buffers
global route               8.3          no overflow (24.8% of M2 to M6, 678,246 um); setup +5.1 ps; 284 hold buffers more
detailed route             70.1         first pass 34,815, 8,150, 7,246, 475 violations; second pass 940 to 475 and no further
ECO                        31.4         repair on the extracted route; the router then took the touched nets to 0 violations
final                      3.4          GDS
abstract                   2.0          LEF and one timing view a corner, each in a session of its own
=========================  ===========  ============================================================

The first pass ended after three iterations at 475 violations (run 9: 832), with no ``DRT-0255``, ``DRT-0206`` or ``DRT-1231``. The second pass came down to 475 in five iterations and then repeated the same 475 for 60 iterations, each a fraction of a second, so the router had nothing left that it would try. Those 475 no longer lay at SRAM pins (end-of-line keep-outs 195, metal spacing 106, shorts 89, end-of-line spacing 40, cut spacing 26): 399 were between nets of ``bank_arb``, and 365 lay in its logic between x = 80 and 120 um and y = 20 and 60 um, where the bank data and the lane weights cross.

The ECO stage (``routed_eco.tcl``, in a session of its own with the extraction in a child session) read the route stage's database with the route's own parasitics: setup -14.3 ps at SS, hold +4.0 ps, and 104 slew, capacitance and fanout violations. It buffered the 15 ports that met logic or a tie directly (the constant ``det_data`` bits and four scan ports), repaired 28 slew violations (26 buffers, 6 cells resized), setup (6 cells changed threshold) and hold (91 buffers), took the wires off the 300 changed nets and the 3,016 nets of the cells beside them, and routed again. The router's iterations went 18,576, 2,188, 1,336, 110, 7 and 0: the congestion in ``bank_arb`` cleared with those nets ripped up. The ECO's own extraction after the route read setup -66.4 ps and hold +9.6 ps at its corners, with 21 slew, capacitance and fanout violations left: the rerouted ``bank_arb`` nets are longer than before.

The slice's clock tree with estimated parasitics after the tree (``make metrics-slice METRICS_FROM=cts``) reaches its flip-flops from 288 to 380 ps and its SRAMs from 292 to 421 ps at SS (median 338 ps): the banks hung from leaf buffers 50 to 64 um away (banks 0, 1 and 3) are the latest.

.. image:: 2026-12-21-slice-run10.png

The picture is ``make slice-final-image`` of run 10's routed slice.

Sign-off
--------

``signoff run signoff/pde_slice.toml -j 6 --record`` on run 10 (GDS from ``make slice-final``) ran twice. The first run (28 minutes) failed only on pending rows of run 9 under which nothing failed any more (routing, LVS, parasitics, DRC and the gate-level runs); with ``signoff/pending`` brought up to date (``bc46a6f``), the second (35 minutes) gave **SIGNOFF OPEN**: 23 checks passed, 4 are open and 7 had nothing to judge. Both wrote the same 20 figures to ``runs/signoff.csv``.

==============  ======  ===========================================================================
Check           Result  What it found
==============  ======  ===========================================================================
routing         PASS    no open, no short, the LEF's rules hold
lvs             PASS    metal traced to the cells' pins (the kit has no LVS deck)
drc             PASS    88 of 440 windows; 54,179 markers in 16 rules that stock blocks break too
parasitics      PASS
gatesim         PASS    20 of 20: both netlists from three random starts and from all ones
slack           OPEN    setup -66.4 ps at SS on 23 of 19,077 endpoints (``bank_arb``, ``data_nibble_hot`` to ``lane_weight``); hold +9.6 ps
electrical      OPEN    slew over 320 ps on 21 pins at SS (worst 349.8 ps), 11 at TT, 14 at FF, on ``bank_arb``'s rerouted nets
clocks          OPEN    clock slew 71.9 ps at TT against 60 ps on 2 of 8,635 pins; port skew passes (run 9: 70.4 ps)
rtl             OPEN    2,552 of 8,132 registers and 282 of 1,400 macro inputs differ from the RTL; equiv passes
power           PASS    115.8 mW over the load window (14,314 to 84,809 ns), mode func, TT
ir              PASS    0.28% on VDD (1.98 mV), 0.28% on VSS (1.93 mV), against 0.4%, supplies ideal at the M6 pins
coverage        PASS    lines 99.7%, branches 99.3% by the bench alone
mutants         PASS    30 of 30 and 19 of 20 caught (one proved equivalent); by the bench alone 93.3% and 95.0%
others          PASS    lock, placement, size, structure, grid, design, equiv, corners, bench, crossings, macros, exceptions, constrained, sdc
==============  ======  ===========================================================================

The project's scripts on the same netlist and parasitics:

- ``make scan-sim-slice``: 4 chains of 2,159, 2,159, 2,159 and 2,158 flip-flops shift through the final netlist, PASS, 94 s.
- ``make metrics-slice``: SLVT 0.59% of cells; hold buffers 1.45% of cell area (1,787 BUFx2 and 91 HB4xp67); utilisation 54.70% routed, 52.61% at the floorplan (target 54% within 2 points), PASS. The slice's clock reaches its flip-flops and SRAMs from 243.5 to 332.6 ps at SS (89.1 ps of skew inside the slice) and from 149.6 to 204.3 ps at FF (54.8 ps), PASS.

Weaknesses found: the ECO stage's hold repair used 91 ``HB4xp67`` cells, which the flow's ``DONT_USE_CELLS`` bars (``*xp*``), because ``routed_eco.tcl`` does not set the flow's don't-use list in its session; the ECO's repair left setup at +6.9 ps on the route stage's parasitics, and its route of ``bank_arb``'s ripped-up nets took it to -66.4 ps, so one round on the routed result is not enough.

The ``rtl`` check's ``points.txt`` lists 1,894 unpaired registers, and the names show why: the elements of unpacked register arrays (``pair_gen``'s ``list``, ``cell_hist``'s ``histogram``, ``mac_array``'s ``products``, ``bank_arb``'s ``data_nibble_hot`` and others) are named ``[0][l*W+x]`` in the synthesised netlist where the RTL names them ``[l][x]`` (``data_nibble_hot[1][0]`` is ``data_nibble_hot[0][16]`` in ``1_2_yosys.v``, 16 bits to a lane). Unpaired, they enter the registers and macro inputs that they feed as free inputs, which then differ. Whether anything beyond the names differs can't be told until they agree.

Next: a second ECO round on the routed slice for ``bank_arb``'s 23 setup endpoints and 21 slew pins, with the don't-use list set; synthesis that keeps the RTL's element names of unpacked arrays (or packed arrays in the RTL, a change of form only), so that ``rtl`` can pair the registers.
