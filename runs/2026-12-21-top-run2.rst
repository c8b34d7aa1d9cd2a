Top run 2: the engine on slice run 10, to GDS and its full sign-off
===================================================================

``make top-final`` (flow of ``83e0e35`` with the port-cell moves not sourced, ``bc46a6f``; 8 threads) built the top on the views of slice run 10 (``2026-12-21-slice-run10``), written one corner a session from the routed slice. Against top run 1 it has the trunk repeaters (``TOP_TRUNK_SPAN`` 150 um) and the trunk's wire estimate from run 1's extraction, M8 and M9 straps of 1.5 um at a 5 um pitch, ``pix_in``'s port register and registered handshake (``765649d``), no exit lockup latch, the reconnection of clock gates that lose their clock pin in the tree stage, and the ECO stage on the routed top.

======================  =====  =====================================================================
Stage                   Min.   Result
======================  =====  =====================================================================
synthesis, floorplan    1.0
placement               11.5   setup -2.4 ps at SS with ideal clocks
tree                    6.0    slice clock pins at 300.1 ps (estimate), taps' registers at 546.6 to 567.1 ps mean; setup -172.5 ps on 96 endpoints (``det_merge``'s gate enables), hold +9.8 ps after 1,349 hold buffers
global route            14.0   no overflow (6.32% of M2 to M7, 435,752 um); setup -253.9 ps on 141 endpoints, hold -127.1 ps at ``scan_lockup_13_0`` after 399 hold buffers
detailed route          41.2   7,232, 1,056, 553, 3, 2, 2 and 0 violations
ECO                     44.0   on the route's extraction setup -422.3 ps, hold -15.3 ps, 39 slew, capacitance and fanout violations; 6 ports buffered, 213 cells resized, 162 hold buffers; 909 nets changed and 4,445 freed; the router went 8,336, 991, 639, 7, 2 and 0; after it setup -191.3 ps, hold +8.4 ps, 78 slew, capacitance and fanout violations
final                   8.5    GDS
======================  =====  =====================================================================

The hold miss at global route came from a lockup latch clocked through a copy of a ``cfg_regs`` clock gate that the tree builder had made (``clone_1_u_cfg_regs/_10135__split69``): the latch stands at x = 826 um beside the slice's scan input, the copy's output wire reached it 477 ps after the copy's clock at FF, and the latch's clock arrived 555 ps after that of the ``cfg_regs`` register that feeds it. On the routed top's own extraction the worst hold before the ECO was -15.3 ps, so global route's estimate of that wire was far off; sign-off's figures follow.

.. image:: 2026-12-21-top-run2.png

The picture is ``make top-final-image`` of run 2.

Sign-off
--------

``signoff run signoff/pde_top.toml -j 10 --record`` (with ``patience = 3``) ran 48 minutes and was then stopped, before the session's end, with ``mutants`` still running (two Yosys runs on the whole engine, 18 GB each, with 32 GB of swap in use on the 47 GB machine) and ``drc`` at 210 of its 784 windows, about two hours short of the end at that rate. So the run has no verdict and wrote no row to ``runs/signoff.csv``; ``mutants``, ``drc``, ``levels``, ``goals``, ``faults`` and ``record`` were not judged. The checks that finished:

==============  ======  ===========================================================================
Check           Result  What it found
==============  ======  ===========================================================================
gatesim         FAIL    only on the stale pending row of top run 1: all 20 gate-level runs passed (both netlists, three random starts and all ones)
routing         FAIL    3 shorts on M6 between the trunk's ``trunk_mid0_out`` and three nets near x = 374 and 409 um
lvs             FAIL    the same short (metal traced to the cells' and slices' pins; the kit has no LVS deck)
slack           OPEN    setup -160.7 ps at SS on 81 endpoints (``stripe_dist`` to ``u_slice7``'s inputs, ``det_tready`` to ``det_merge``'s gate enables); hold -504.9 ps at FF on 41 endpoints at lockup latches
electrical      OPEN    slew over 320 ps on 79 pins at SS, worst 2,132 ps at a copied clock gate's clock pin; capacitance on 5 repair wires
clocks          OPEN    port skew 86.8 ps at SS (70 of 168 port registers); clock slew 60.5 ps at TT at a lockup latch
ir              OPEN    VSS not judged (a source point on no VSS wire) and VDD 1.666% against 1.6%: ``flow/pde_top/bumps.toml`` was still that of top run 1's grid (see below)
rtl             OPEN    2,305 of 3,836 registers and 7 of 952 macro inputs differ; the unpacked arrays' names, as in the slice
crossings       PASS    all crossings between ``core_clk`` and ``ring_clk`` and the resets match their entries
equiv           PASS    with ``scan_en`` and the slices' scan inputs held at 0
structure       PASS    6 constant bits of ``det_tdata`` listed under [[allow]]
coverage        PASS
power, grid     PASS    each slice counted with the 115.8 mW of its own run
others          PASS    lock, placement, size, design, parasitics, corners, constrained, exceptions, sdc, bench, macros
==============  ======  ===========================================================================

The copies of clock gates
-------------------------

Most of the timing and clock misses come from one cause. The tree stage copies clock gates (``clone_1_u_cfg_regs/_10135__split69`` and 19 more; ``top_cts_post.tcl`` finds them before its repair). A copy comes out with its clock pin unconnected; ``top_cts_post.tcl`` connects it to the clock net of a gate of the same origin, which is by then a leaf of the tree, and the tree builder leaves the copy's output net unbuffered (``CTS-0041``, one sink), so the copy's clock arrives over a long wire (2.1 ns of slew) and its registers and lockup latches are clocked up to 1,115.6 ps after the port at SS. That makes the insertion and skew figures, the electrical worst and the hold misses at ``scan_lockup_13_0`` and ``_14_0``.

A trial after the run (run 2's floorplan, 8 threads, its own work folder) held the 82 clock gates ``dont_touch`` through placement's repair: placement came out as before (setup -2.4 ps, 2 cells cloned, no copy of a gate), but the tree stage made the same copies, and with the gates also held through the repair after the tree that repair stopped at once (``ODB-0370``: it would disconnect the enable of the ``dont_touch`` copy ``clone_2_u_cfg_regs/_10135__split69``). So the copies come from the tree stage itself, as ``2026-12-21-top-clock-tree`` had found, and the change was not kept. Next: find which step of the tree stage copies the gates and turn it off there, or give each copy a leaf of its own before the repair.

Full sign-off, second run
-------------------------

``signoff run signoff/pde_top.toml -j 14 --record`` ran again on the same layout from 04:54 to 06:11 the next morning (77 minutes), with 64 GB of swap and then 24 GB more. Its two Yosys runs for the mutants' proofs on the whole engine grew to 33 and 27 GB while the flow's slice ECO ran beside them, and swap reached 61 of 64 GB. The spread run was stopped by signal for 26 minutes, and the slice ECO for 24, so that the proof run could finish; the spread run then hit its time-out (45 minutes at ``patience = 3``), so the survivors were not tried for changes that no output uses. The verdict is **SIGNOFF FAIL**, from one item: ``drc`` passed under its pending row, which sign-off reports as a stale row. The run wrote its 22 figures to ``runs/signoff.csv``.

==============  ======  ===========================================================================
Check           Result  What it found
==============  ======  ===========================================================================
drc             PASS    258 rules on 784 of the die's 3,916 windows; 1,125,430 markers in 17 rules that stock blocks break too, not judged; GDS and database agree (failed only on the stale row)
mutants         OPEN    all modules: 18 of 30 caught (60%, bar 85%); control logic: 16 of 20 (80%, bar 70%); survivors 0, 3, 5, 10, 16, 22, 23, 24, 25, 27 and 29 sit in slice instances (mostly ``u_slice1`` to ``u_slice7``), 13 in ``pix_in``'s level header word
routing, lvs    OPEN    the same 3 M6 shorts at ``trunk_mid0_out``; the check's note: nets with a non-default rule are held to the LEF's spacing
slack           OPEN    setup -160.7 ps at SS (81 endpoints), hold -504.9 ps at FF (41 endpoints), as in the first run
clocks          OPEN    port skew 86.8 ps at SS (``cfg_regs``'s ``thresholds_next``), clock slew 60.5 ps at TT at ``scan_lockup_14_0``
electrical      OPEN    79 slew pins at SS (worst 2,132 ps at a copied gate's clock pin), 5 capacitance pins at ``wire11943`` and ``wire11985``
ir              OPEN    VSS 1.72% (12 mV at ``u_slice3``), VDD 1.56%, from the 1,632 and 1,944 bump points of run 2's grid
rtl             OPEN    2,305 of 3,836 registers and the 7 slices' ``rst_n`` differ (unpacked array names)
levels          OPEN    the slice's own report says OPEN
others          PASS    lock, size, placement, structure, design, crossings, equiv, parasitics, corners, bench, coverage, constrained, exceptions, sdc, gatesim, power, grid, macros, goals
==============  ======  ===========================================================================

The shorts are the ECO's. The route stage's database has none there: the ECO took the wires off the nets beside its new cells and routed them again, and the router read the trunk's remaining wires at the layer's 32 nm width, not at their rule's 160 nm, so it put ``clknet_leaf_40_top_tap1_out``, ``u_cfg_regs/net6307`` and ``u_stripe_dist/_1369_`` 64 nm from the trunk's centre line.

The worst setup path also shows an ECO fault. A wire repeater that the ECO's ``repair_design`` put on ``u_stripe_dist/in_data[11]``'s way to ``u_slice7`` is an ``HB1xp67`` (298 ps, 0.64 ns of slew into 27.5 fF), a cell that the flow bars, because the ECO script never set the flow's don't-use list. The slice ECO of run 10 used barred ``HB4xp67`` cells for hold in the same way. The 81 setup endpoints are of two kinds:

=====================================================  ========  ================================================================
Path                                                   Slack     Cause
=====================================================  ========  ================================================================
``u_stripe_dist/in_data[11]`` to ``u_slice7``           -160.7    one mid-strip register drives all eight slices; 946 ps of data path, with the barred repeater
``det_tready`` to ``u_det_merge/_7680__split4/ENA``     -152.3    the gate is clocked at 441 ps, 161 ps before the port register from which the input's 470 ps count
=====================================================  ========  ================================================================

With the bump array a quarter pitch further in (the first VDD bump 12.5 um from the die's corner, so that both rails get 162 bumps, with 1,944 VDD and 1,820 VSS points), ``signoff run signoff/pde_top.toml --only ir`` read VDD 0.73% and VSS 0.67% on the same layout, worst at ``clkbuf_leaf_0_top_tap1_out``. Why the phase halves the drop was not worked out. The slices' own drop (0.28%) comes on top in both cases.


The project's own scripts on the routed engine
----------------------------------------------

- ``make scan-sim-top``: 33 chains (32 through the slices, 2,250 to 2,280 flip-flops, and one of 269 in the ring domain), 73,199 flip-flops, all shift through the final netlists with the slice's netlist in every slice, PASS, 344 s.
- ``make reset-sim``: no control output unknown after reset, at both levels and with the top's resets released in both orders, PASS.
- ``make metrics-top`` (sign-off's netlist and extracted parasitics of this run): SLVT 8.91% of the top's cells, hold buffers 4.41% of its cell area, channels at most 10.824 um, all PASS. The slices' clock pins at 337.8 to 352.1 ps at SS and 259.8 to 273.1 ps at FF, all eight outside the window; the top's own 3,850 registers from 539.5 to 1,115.6 ps at SS (2,151 over 600 ps, 12 over 700 ps behind the copied gates); insertion 1,115.6 ps at SS and 852.4 ps at FF against 595, skew 576.1 ps and 469.6 ps against 100, FAIL.
- ``make metrics-flat``: setup -885.8 ps at SS (242 endpoints) and -657.4 ps at FF; hold -449.7 ps at SS and -504.9 ps at FF; 2,959 drivers without full parasitics, FAIL.

IR drop with the run's own bump points
--------------------------------------

``flow/pde_top/bumps.toml`` is written by ``bump_sources.py`` from the top's floorplan, but no stage of ``make top-final`` asks for it, so the full run read the feed points of top run 1's grid. Written again from run 2's floorplan (``make flow/pde_top/bumps.toml``: 162 VDD bumps with 1,944 feed points, 136 VSS bumps with 1,632), ``signoff run signoff/pde_top.toml --only ir -j 6 --out build/signoff-ir/pde_top`` (16 minutes) read 1.56% on VDD (10.9 mV at ``u_slice6``, passes 1.6%) and 1.72% on VSS (12 mV at ``u_slice3``, misses), against 2.43% and 2.73% in top run 1. Next: make the bump file a prerequisite of the top's final stage, and feed VSS as densely as VDD.

``make metrics-power`` could not build its SAIF-traced copy of the bench at first: Verilator 5.046 stopped with an internal error in ``V3Localize`` (``AstVarRef not under function``), and with ``-fno-localize`` with an internal fault. With tracing off in the bench file (``scripts/metrics/power_trace.vlt``) it built, but the top's units, inlined into the bench's dut, lost their traces too, so the slice clock gates went unannotated and idle read 72.2% of load (121.1 of 167.7 mW). With no module inlined as well, ``make metrics-power`` on run 2 gave 13.10 mW idle against 96.97 mW at full load for the standard cells at TT, **13.51%** (PASS against 15%), with 94.1% of the flip-flops annotated in both windows. Top run 1 had read 4.52%.

After the full run was stopped, ``signoff run --only drc`` was started on its own twice (``-j 8``, then ``-j 12``) and stopped both times while it still prepared its 784 windows, since at the full run's rate it could not end within the session. ``signoff run --only mutants -j 4 --out build/signoff-mutants/pde_top`` wrote its mutated netlist and started its bench runs, but its two proofs on the whole engine (Yosys, about 20 GB each, 28 GB of swap in use) wrote nothing for 20 minutes and were stopped too. So ``drc`` and ``mutants`` are still to be judged at the top. Next: run them alone, each with the machine to itself, before the next full run.
