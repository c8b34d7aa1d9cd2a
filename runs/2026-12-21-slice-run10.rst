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
