Slice run 17 and top runs 9 to 11
=================================

The build folder was empty again, so both levels were built from synthesis by ``make``. Three flow changes were in place from the start, each taken from run 16's record:

* The slice's route stops after its first pass of three iterations. The second pass had cleared no violation since run 13 and is kept, out of the flow, as ``flow/retired/slice_route_post.tcl``, which ran up to ``0fe500a``.
* After the tree is built, every slice tree buffer whose net spans more than 40 um or drives more than eight loads goes one size up (attempt J of run 16's record, ``cts_post.tcl``).
* After ``repair_design``, each ECO round sizes up one drive strength the driver of every signal net that the round's extraction flags for slew or capacitance and that ``repair_design`` left as it was (``routed_eco.tcl``).

The slice ran ``make slice-route`` and then ``make slice-final`` with the default eight threads, on the flow of ``6bef67a``. The top ran ``make top-route SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7`` beside it three times (runs 9 to 11), with two placement changes made in between, and run 11 went on with ``make top-final``.

Slice run 17
------------

=========================  ===========  ============================================================
Stage                      Minutes      Result
=========================  ===========  ============================================================
synthesis                  3.0          70,512 cells, 81 clock gates, as run 16
floorplan                  0.6          52.67% starting utilisation
placement                  7.0
clock tree                 2.4          359 tree buffers one size up; setup +4.4 ps, hold +9.6 ps after repair
global route               8.2          no overflow, 680,253 um; setup +5.0 ps, hold +10.0 ps after repair
detailed route             59.3         one pass of three iterations, 1,397 violations left for the ECO (run 16: 174.2 minutes)
ECO, two rounds            122.8        setup +6.5 ps, hold +9.9 ps, 4 slew violations on its own extraction
final                      4.1
=========================  ===========  ============================================================

The stages ran faster than run 16's because the top did not place beside them until the slice's route had started.

The ECO started from setup -38.8 ps, hold +1.9 ps and 84 pins over the slew limit on 11 nets, all of them slew (run 16: 100 slew, capacitance and fanout violations). ``repair_design`` counted 33 (``RSZ-0034``) and changed the drivers of ten of the eleven nets, and the new step sized up the eleventh. The first route attempt stopped at ``DRT-1231`` on ``u_bank_arb/word[4][8]``'s scan enable, as in runs 14 to 16, and the second routed to no violation.

================================  ===========================  ===========================
After                             Slice run 16                 Slice run 17
================================  ===========================  ===========================
the route, before the ECO         setup -56.0 ps, 100 pins     setup -38.8 ps, 84 pins
round 1                           setup +4.5 ps, hold -3.6 ps, setup +4.2 ps, hold +1.4 ps,
                                  27 pins                      8 pins on 2 nets
round 2                           setup +8.5 ps, hold +10.0    setup +6.5 ps, hold +9.9 ps,
                                  ps, 14 pins                  4 pins on 1 net
================================  ===========================  ===========================

The four pins left are loads of one net, ``u_bank_arb/net13778``, which a BUFx6f drives across 12 loads, the furthest about 50 um away::

    u_bank_arb/_20060_/A2                 320.00  348.46  -28.46 (VIOLATED)
    u_bank_arb/_19317_/A1                 320.00  343.53  -23.53 (VIOLATED)
    u_bank_arb/_21205_/A1                 320.00  339.23  -19.23 (VIOLATED)
    u_bank_arb/_20790_/A2                 320.00  330.45  -10.45 (VIOLATED)

Round 2 had already sized that driver up. A buffer for the far loads, placed among them, is the repair these pins need, and ``routed_eco.tcl`` does not yet insert one.

.. image:: 2026-12-24-slice-run17.png

The picture is ``make slice-final-image`` on run 17's final database.

Top runs 9 to 11
----------------

All three started from the slice's views after its tree stage and share synthesis and floorplan.

=========================  ===================================  ===================================  ===================================
Stage                      Run 9                                Run 10                               Run 11
=========================  ===================================  ===================================  ===================================
placement                  12.6 min                             12.5 min, pix_tvalid's logic held    11.5 min, and the reset register held
clock tree                 setup -73.7 ps, hold +9.9 ps         setup -1.2 ps, hold +9.4 ps          setup +3.5 ps, hold +10.2 ps
global route               setup -112.1 ps on 1 endpoint        setup -118.2 ps on 4 endpoints       setup +5.0 ps, hold +10.0 ps, no overflow, 474,501 um
detailed route             47.5 min, 0 violations               stopped                              49.5 min, 0 violations
=========================  ===================================  ===================================  ===================================

Run 9 missed at ``u_pix_in/pix_tready``, as runs 3 to 8 did by 52 to 114 ps. Its path runs from the ``pix_tvalid`` pin on the west edge to pix_in's AO21 and AND5 at x = 279 um, where their other inputs had pulled them, and back to the register held beside the ``pix_tready`` pin::

    pix_tvalid (in)                          912.4
    u_pix_in/_863_/Y (NAND2x2)    x 5.6      947.1
    u_pix_in/place6999/Y (BUFx12f) x 146.1  1089.8
    u_pix_in/_864_/Y (AO21x2)     x 278.5   1166.7
    u_pix_in/_867_/Y (AND5x2)     x 278.9   1202.3
    wire8872/Y (BUFx16f)          x 149.6   1336.7
    u_pix_in/pix_tready/D         x 2.3     1415.1   (required 1301.8)

The other inputs of those gates come from registers early in the cycle, while ``pix_tvalid`` arrives 380 ps in, so run 10 held the three gates between the pin and the register beside the pin for global placement (``TOP_PORT_CONES``). The path then passed, and the tree stage ended at -1.2 ps. Run 10's global route missed instead at the slices' ``rst_n`` inputs, from ``u_reset_sync/slice_rst_n[0]``. Synthesis merges the eight slice reset registers and the core logic's into that one register, whose 75 top loads pulled it to x = 700 um, seven repeaters from ``u_slice0``'s pin (-118.2 ps against the slices' 450 ps input budget). Run 9 had put it nearer the middle (+6.3 ps). Run 11 holds it in the middle of the strip for global placement (``TOP_MIDDLE_REGISTERS``), and is the first top whose global route meets setup and hold. The merged register itself is left as synthesis makes it, and is listed as open in the README.

Run 11's ECO (``make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7``) started from setup -22.6 ps, hold -1.8 ps and 150 slew, capacitance and fanout violations on its own extraction with slice run 17's final views. Its first route attempt stopped at ``DRT-1231`` on ``u_stripe_dist/queue_data[178]``'s scan enable. The second routed and filled the design in 30 minutes and then stopped with a Tcl error (``can't read "file"``), so the stage failed after 46.5 minutes. Each of the ECO's sessions reads ``routed_eco.tcl`` afresh, and ``d369291`` changed that script while the round ran, so the second attempt did not run the script that the round started with. The top has no ECO, final stage or sign-off in this record.

Clock across both levels
------------------------

Top run 11's routed database before its ECO and slice run 17's final database, both extracted with the flow's rules and read by ``make metrics-top METRICS_FROM=route`` (``build/trial/metrics-engine11``):

=========================================  ===================  ===================
Figure                                     Top 8, slice 16      Top 11, slice 17
=========================================  ===================  ===================
Slice clock pins at SS, late               320.2 to 333.5 ps    351.6 to 355.7 ps
Slice clock pins at SS, early              278.1 to 289.7 ps    305.6 to 308.9 ps
Slice tree behind its pin at SS            221.0 to 284.0 ps    206.5 to 257.6 ps
Slice skew at SS                           63.0 ps              51.1 ps
Top's own registers at SS                  546.5 to 590.6 ps    555.6 to 593.4 ps
Insertion at SS (limit 595 ps)             617.5 ps             613.3 ps
Skew at SS / FF (limit 100 ps)             76.4 / 73.0 ps       57.7 / 66.8 ps
=========================================  ===================  ===================

Attempt J took the slice's latest sink 26 ps earlier once routed (12 ps on the tree stage's estimate), and the latest engine sink is now an SRAM clock pin in ``u_slice6``. The trunk gave that gain back. Its stages read, at SS::

    trunk_run_repeat1/Y        79.4     (run 8:  80.1)
    trunk_run_repeat2/Y       136.8     (run 8: 128.1)
    trunk_mid0/Y              212.4     (run 8: 187.7)
    trunk_half0_run_repeat1/Y 257.4     (run 8: 232.6)
    trunk_half0/Y             302.6     (run 8: 280.5)

The run from ``trunk_run_repeat2`` to ``trunk_mid0`` took 75.6 ps against 59.6 ps in run 8, on the same placement of the trunk, so the router's jogs on the wide rule set the trunk's delay from run to run. The slice pins now lie 42 to 46 ps over the window's upper edge at SS and 32 to 37 ps at FF, and insertion misses by 18.3 ps. Routing the trunk as special nets on tracks kept free for it is the next change.

.. image:: 2026-12-24-top-run11-route.png

The picture is ``layout_image.tcl`` on top run 11's routed database before its ECO.

Slice sign-off and the checks of issue 21
-----------------------------------------

``signoff run signoff/pde_slice.toml -j 4 --record`` on run 17 was stopped after an hour, once every check but drc and mutants had reported. Electrical was open on the four slew pins above, and two checks failed only because their pending rows were stale: ``clocks`` (the clock slew on ``bank_arb``'s registers is gone, with the loaded tree buffers one size up) and ``rtl`` (the element-wise synthesis now proves every register and macro input, 2 of 27,508 compare points on 20,000 random cycles). Both rows were removed and the whole sign-off was run again with ``-j 12 --record`` (29 minutes)::

    SIGNOFF OPEN pde_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup slack +6.5 ps and hold +8.8 ps over 38,256 endpoints, 9,716.6 um2 of cells, 555,740 um of wire and 118.6 mW. drc, lvs, rtl, clocks, gatesim and mutants pass.

The new ``scan_out`` budget of the slice's shift constraints (6,000 ps, issue 21) passes sign-off's slack check in both modes at every corner. The project's scripts on run 17's final netlist:

==============================================  ==========================================================
Check                                           Result
==============================================  ==========================================================
``make scan-sim-slice``                         PASS, 4 chains of 2,156 to 2,158 flip-flops, 113 s
``make reset-sim`` (slice part, final netlist)  PASS, no control output unknown after reset, 14 s
``make metrics-slice``                          SLVT 2.23% of cells, hold buffers 1.71% of area, 52.67% starting and 54.99% final utilisation, slice skew 51.1 ps at SS and 40.7 ps at FF
==============================================  ==========================================================

The reset simulation of the top's final netlist, and the top's sign-off on the slice's new views, wait for the top's ECO.
