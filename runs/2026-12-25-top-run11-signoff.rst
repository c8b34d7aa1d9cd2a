Slice run 18 and top run 11's ECO and sign-off
==============================================

The build folder survived from the last record, so the slice's ECO and the top's ECO ran side by side from their routed databases: ``make slice-views-final`` on eight threads, and the top's ECO stage on seven (``TOP_ECO_THREADS=7``), with slice run 17's final views. The slice's ECO (run 18) was the first flow run of the split buffers of ``d369291``.

Slice run 18
------------

The first round repeated run 17's exactly: the same 14 port buffers, 266 changed nets, wires taken off 2,792 nets, the same ``DRT-1231`` stop on ``u_bank_arb/word[4][8]``'s scan enable, and setup +4.24 ps, hold +1.43 ps and 8 slew pins after it. The second round then split the two flagged nets instead of sizing up their drivers::

    routed_eco: 6 loads of u_bank_arb/net13778 behind eco_split_1
    routed_eco: 2 loads of u_bank_arb/net17655 behind eco_split_2
    routed_eco: 43 changed nets, wires taken off 610 nets

Its route ended at no violation, but the extraction after it read setup -214.6 ps, TNS -777.5 ps and 48 slew pins. The reroute had taken the net of ``u_bank_arb/data_lane_bank[43]`` (an SDFHx1 driving five gates 43 um away) from 10.5 to 32.0 fF, and that net alone gave 678 ps of slew and the worst path::

    u_bank_arb/data_lane_bank[43]$_DFFE_PP_/QN (SDFHx1)   36.1 fF  588.9 ps slew  277.9
    u_bank_arb/_15887_/Y (INVx1)                                    155.6          253.9
    ...
    u_bank_arb/lane_weight[40]$_DFFE_PP_/D                                       -214.6 ps slack

The slice's configuration now leaves ``ECO_SPLIT_BUFFER`` empty, so its second round sizes up drivers as run 17's did (``43b4326``). Slice run 17 stays the slice, with its sign-off of the last record (**SIGNOFF OPEN**, electrical only). Its ECO stage has not been run again with the new script, so its stamp is left unwritten and the next ``make slice-final`` runs it.

``routed_eco.tcl`` was edited while run 18's second-round route session ran. That session wrote its database and then stopped with the same Tcl error as top run 11's first ECO (``can't read "file"``), so the driver's last two steps (the rename and the report session) were run by hand. The route itself had ended at no violation.

Top run 11's ECO
----------------

The first round took 58.1 minutes on seven threads and lost its first route attempt to ``DRT-1231`` on ``u_stripe_dist/queue_data[178]``'s scan enable, as before. It ended worse than it began:

=========================  ==============  ==============  ==============
Point                      Setup (SS)      Hold            Slew pins
=========================  ==============  ==============  ==============
before the ECO             -22.6 ps        -1.8 ps         150
after round 1              -24.0 ps        +6.3 ps         20
after round 2              +3.2 ps         +5.9 ps         18
=========================  ==============  ==============  ==============

After round 1, every failing endpoint was a det_merge register behind the ``det_tready`` input, whose path the hold repair had lengthened by two hold buffers ahead of an OR2 with a fanout of eight. The repair had timed them on estimated wires at +6.7 ps. The slew pins were all on nets that an input port drives (``scan_in``, ``ring_in_data``): those ports sit on the north edge above the channel between ``u_slice5`` and ``u_slice6``, their loads lie in the strip 200 um below, and round 1's ``repair_design`` had put larger repeaters there (786 ps at ``wire8872/A``, a BUFx16f driven from ``scan_in[20]``).

The top now runs two rounds, and from the second round on a flagged input port's net gets a buffer (``ECO_SPLIT_BUFFER``) at its pin (``43b4326``). Round 2 ran on round 1's database by a one-off driver of the same sessions, since round 1 of a two-round run is the one-round run that had just ended, and took about 45 minutes. The ECO stage's stamp was then written with ``stage.py``'s digest for the two-round command. Its repair removed the setup misses (nine cells resized, eight of them to a faster Vt) and added 22 hold buffers. The 16 port buffers were legalised into the strip, since the channels hold no rows, so they carry only part of each net's load and 18 slew pins stay. The final stage took 8.3 minutes.

.. image:: 2026-12-25-top-run11-final.png

The picture is ``layout_image.tcl`` on top run 11's final database. The bundle that runs down the middle channel from the north edge holds the port nets above.

Top sign-off
------------

``signoff run signoff/pde_top.toml -j 14 --record`` on run 11 (72 minutes, 62 of them in drc) gave::

    SIGNOFF OPEN pde_top (not signed off): 25 passed; open: mutants, ir, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

It is the first sign-off of the top that is not FAIL. Setup slack is +3.2 ps at SS and hold +5.9 ps at FF, in both modes, over 432,001 um of wire and 954.6 mW (each slice at the 118.6 mW of its own run). The checks that top run 5 failed now pass: slack, clocks (port skew and the lockup latches' clock slew) and rtl (every register and macro input, 8 of 13,745 compare points on 20,000 random cycles). What is open:

=============  ===================================================================================
Check          Result
=============  ===================================================================================
electrical     18 slew pins at SS, 10 at TT, 6 at FF, worst 523.7 ps at ``eco_port_split_159005/A``
ir             VSS 1.6863% (11.8 mV at ``u_slice0``) against 1.6%, VDD passes
mutants        21 of 30 caught (70%), control 85% (passes); both survivor proofs killed (-9)
levels         reads slice run 17's own verdict, OPEN
=============  ===================================================================================

drc passed on 784 of the die's 3,916 windows, and lvs traced the metal to the cells' pins.

The project's scripts on the final netlists of top run 11 and slice run 17:

==============================================  ==========================================================
Check                                           Result
==============================================  ==========================================================
``make reset-sim`` (both levels' netlists)      PASS, no control output unknown after reset, the top's resets released in both orders (top 191 s)
``make scan-sim-top``                           PASS, 33 chains of 266 to 2,284 flip-flops, 73,269 in all, 429 s
``make metrics-top``                            SLVT 8.95% of cells, hold buffers 0.45% of area, channels at most 10.824 um; skew 70.8 ps at SS and 76.2 ps at FF (pass), insertion 625.9 ps at SS (limit 595) and 468.7 ps at FF, slice pins outside the window at both corners
``make metrics-flat``                            PASS in both modes: ``func`` setup +3.2 ps (SS) and +181.3 ps (FF), hold +22.2 ps (SS) and +5.9 ps (FF); ``shift`` setup +555.8 ps (SS), hold +5.9 ps (FF)
``make metrics-power``                           PASS, idle 6.614 mW against 98.929 mW at full load at TT (6.69%)
==============================================  ==========================================================

The metric scripts read the top's netlist and parasitics from the first of this record's two sign-off runs, which was stopped once its timing, electrical and rtl checks had reported, to take out three pending rows that no longer failed (``pde_top:slack``, ``pde_top:clocks``, ``pde_top:rtl``). The second run extracted the same database again.

Clock across both levels
------------------------

With sign-off's extraction, the slice pins arrive at 354.0 to 368.4 ps (late, SS), 44 to 58 ps over the window, and insertion reads 625.9 ps. The trunk's wires are drawn 0.16 um wide on M6 and M7, but the kit's extraction rules hold one width for each layer, so the flow and sign-off both read ``trunk_mid0_out``'s 110.6 um of M6 as 1,299 ohm, the minimum-width figure of 11.9 ohm/um. The wide rule buys no resistance. M8 reads 8.4 ohm/um.

To size that, the resistances of the nine trunk nets in top run 11's routed SPEF (flow extraction, before the ECO) were scaled and the clock arrivals timed again at SS (``scripts/metrics/clock_arrivals.tcl`` in ``sta``, ``build/trial/trunk-rc``):

================================  ========================  ========================
Trunk resistance                  Slice pins, late          Slice pins, early
================================  ========================  ========================
as routed (M6 and M7)             351.6 to 355.7 ps         305.6 to 308.9 ps
x 0.711 (M8's over M6's)          309.4 to 312.7 ps         269.6 to 272.3 ps
x 0.5                             277.6 to 280.0 ps         242.6 to 244.4 ps
================================  ========================  ========================

The window of 270 to 310 ps is 40 ps wide and the late and early arrivals of one pin lie about 40 ps apart, so the trunk's delay must be set to within a few picoseconds. A trunk on M8 comes within 3 ps of it at these figures. M8 holds the grid's 1.5 um straps at a 5.0 um pitch, which leaves a 1.0 um gap beside each pair.

What was not run
----------------

* The slice's ECO with the split buffers left out, which should give run 17's database again.
* Sign-off of slice run 18, whose ECO result is not a candidate.
* The top's mutants check with its survivor proofs: its own run was stopped at 31 GB after 10 minutes, and in the sign-off both proofs ended with Yosys killed.
