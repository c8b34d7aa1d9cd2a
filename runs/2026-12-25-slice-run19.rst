Slice run 19 signed off, and the north port nets of top run 11
================================================================

The build folder survived again. This record covers the slice's ECO run again with the split buffers left out (run 19), a new stage after it that moves the buffer of the four slew misses to its loads, the slice's sign-off, and two trials on the top's north port nets. Commits: ``4c14b4a`` (the ``slice-move`` stage) and the sign-off rows of this record.

Slice run 19
------------

``make slice-eco FLOW_THREADS=8`` ran the ECO stage again with ``ECO_SPLIT_BUFFER`` empty (``43b4326``). Its first attempt was killed by the kernel for memory at 06:15, 25 minutes in, while a trial of the new stage's detailed route (25 GB) ran beside the ECO's own route (23 GB). The stage was started again alone and took 102.4 minutes. It repeated run 17's result: the same 266 and 43 changed nets in its two rounds, the same ``DRT-1231`` stop on ``u_bank_arb/word[4][8]``'s scan enable, and at the end setup +6.54 ps, hold +9.90 ps and four slew pins, the figures of run 17.

Those four pins are loads of ``u_bank_arb/net13778``, which the BUFx6f ``u_bank_arb/place13779`` drives from (65.07, 49.41) to twelve loads between x = 81 and 112 um. The worst path through the buffer had 117.1 ps of setup slack on sign-off's extraction, so it could take a longer input net. The new stage ``slice-move`` (``flow/scripts/driver_move.tcl``) reads the flow's extraction, finds the driving buffer of each net with a pin over the slew limit, moves it to the centre of its loads with every other cell locked, takes the wires off only the nets of the cells that moved, and routes in a session of its own::

    driver_move: before: 4 pins over the slew limit
    driver_move: u_bank_arb/place13779 (BUFx6f_ASAP7_75t_L) from 65070 49410 to the centre of its 12 loads, 99027 37620
    driver_move: 1 buffers moved, wires taken off 2 nets
    driver_move: after: 0 pins over the slew limit
    worst slack max 6.57
    worst slack min 9.87

The router started at 343 violations and ended at none after five passes, with no ``DRT-1231`` stop; the stage took 28.0 minutes on eight threads, and the final stage 3.3. The slice's timing views changed only in the fourth decimal of a few picoseconds (542.47522 against 542.47504 ps in the first table that differs), and its LEF not at all.

.. image:: 2026-12-25-slice-run19.png

Sign-off
--------

``signoff run signoff/pde_slice.toml -j 8 --record`` first reported **SIGNOFF FAIL** with electrical's 19 items passing and one failure: nothing failed under the pending row ``pde_slice:electrical``. The row was removed and the same command run again (30 minutes)::

    SIGNOFF PASS pde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the project's first level signed off. Setup slack is +6.6 ps at SS and hold +8.7 ps at FF in both modes, 555,805 um of wire, 118.59 mW, and the worst slew 304.3 ps at ``u_bank_arb/_21850_/B2`` against 320. Drop is 0.283% on VDD and 0.275% on VSS against 0.4%. drc ran on 88 of the die's 440 windows, as before.

The project's scripts on run 19's final netlist:

==============================================  ==========================================================
Check                                           Result
==============================================  ==========================================================
``make reset-sim``                              PASS: slice alone in 30 s, and top run 11 with run 19 in every slice, its resets released in both orders, in 189 s
``make scan-sim-slice``                         PASS, 4 chains, 8,630 flip-flops, 116 s
``make scan-sim-top``                           PASS, 33 chains, 73,269 flip-flops through run 19's slices, 440 s
==============================================  ==========================================================

Top run 11 on slice run 19
--------------------------

The top's final stage was run again with slice run 19's GDS and views (8.1 minutes): the stage's own command, taken from ``make -n``, since ``make top-final`` reads the top's ECO stage as stale. That stage's stamp counts the views' content, and they differ from run 17's by the rounding above. Running the top's ECO again (about 100 minutes) was not done, so ``make top-final`` from this build would run it once more.

Top sign-off on slice run 19
----------------------------

``signoff run signoff/pde_top.toml -j 8 --record`` on that final database, with nothing else running on the machine, took 86 minutes (drc 5,142 s of them, on 784 of the die's 3,916 windows) and gave::

    SIGNOFF OPEN pde_top (not signed off): 26 passed; open: mutants, ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +3.2 ps at SS and hold +5.9 ps at FF, over 432,001 um of wire and 954.6 mW; slack, clocks, rtl, routing, drc, lvs and the bench passed as on run 11, and ``levels``, which read the slice's OPEN verdict on run 11, now passes on slice run 19's SIGNOFF PASS. What stays open:

=============  ===================================================================================
Check          Result
=============  ===================================================================================
electrical     18 slew pins at SS, 10 at TT, 6 at FF, worst 523.7 ps at ``eco_port_split_159005/A``, as on run 11
ir             VSS 1.6863% (11.8 mV at ``u_slice0``) against 1.6%, VDD passes
mutants        21 of 30 caught (70%), control 85% (passes); the equivalence proof's Yosys was killed by the kernel at 19.5 GB while the other survivor run's Yosys peaked at 31.6 GB
=============  ===================================================================================

The project's scripts on top run 11 with slice run 19, from this sign-off's netlists and parasitics:

==============================================  ==========================================================
Check                                           Result
==============================================  ==========================================================
``make metrics-top``                            SLVT 8.95%, hold buffers 0.45%, channels at most 10.824 um; skew 70.8 ps at SS and 76.2 ps at FF (pass); insertion 625.9 ps at SS (limit 595) and 468.7 ps at FF; all eight slice pins outside the window at both corners
``make metrics-flat``                           PASS: ``func`` setup +3.2 ps (SS) and +181.4 ps (FF), hold +22.2 ps (SS) and +5.9 ps (FF); ``shift`` setup +555.8 ps (SS) and +717.4 ps (FF), hold +5.9 ps (FF)
``make metrics-power``                          PASS, idle 6.614 mW against 98.930 mW at full load at TT (6.69%)
==============================================  ==========================================================

The figures equal run 11's with slice run 17: the slice's change lies inside ``bank_arb``, away from its ports and its clock tree.

North port nets
---------------

Top run 11's 18 slew pins are all loads of north-edge input ports. With sign-off's extraction and STA, the slew at the first load of each of the 45 north input nets follows its capacitance: on M5 (about 4.0 kohm over 203 um) 180 ps at 18 fF, 234 ps at 20 fF, 333 ps at 27 fF and 500 ps at 39 fF; on M3 (about 6.5 kohm) 201 ps at 16 fF and 524 ps at 32 fF. The nets whose neighbours on the pins' 0.096 um pitch also run the whole channel carry twice the capacitance of the others.

Two reroutes were tried on a copy of the top's ECO database, each in a stage that routes only those 45 nets again (``flow/retired/port_reroute.tcl`` and ``port_guides.py``). The incremental global router did not route them again once their wires were taken off, so the whole design was routed globally (it routed only the 45 nets without wires) and the guides were rewritten before the detailed route:

* each net on an M7 column of its own, with up to 48 um of M6 at each end: the router ended at no violation, and the first loads read 212.7 to 430.2 ps, 23 of them over 320 ps;
* all nets on a 20 um M7 band over the channel, every third track left open by obstructions while the router ran: from 15,808 violations after its first pass to none at the end, and 232.8 to 634.7 ps, 27 over.

Both are worse than run 11's own route (18 over), so neither went into the flow. M7 is 12.5 ohm/um against M5's 19.3, but the jogs and the detours on the band added more than that saved. The top's ``electrical`` row stays open.

Other findings
--------------

* The requirements keep the top's signals and clocks on M2 to M7, with M8 and M9 for power, so the last record's plan to put the clock trunk on M8 is dropped. The pending rows on insertion and the latency window now say so.
* Sign-off's drop analysis reports each slice as one point at its centre: on top run 11, VSS read 11.8 mV at ``u_slice0`` and ``u_slice4``, 7.4 mV at ``u_slice1`` and ``u_slice5``, and at most 3.25 mV at any top cell.
* ``driver_move.tcl`` repeats about 30 lines of ``routed_eco.tcl`` (its sessions and extraction). Moving them into a shared file changes ``routed_eco.tcl``, which reruns both levels' ECO stages, so it waits for the next ECO run.
