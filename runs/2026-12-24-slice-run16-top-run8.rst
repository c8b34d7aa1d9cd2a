Slice run 16 and top run 8
==========================

The build folder was empty at the start of these runs, so both levels were built again from synthesis by ``make`` with the flow of ``5509b7e``, which has the SRAM clock buffers at the leaf level (``SRAM_CLOCK_LEVELS_UP = 0``). The slice ran ``make slice-final FLOW_THREADS=8``, and the top ``make top-route SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7`` beside it once the slice's tree stage had ended.

Slice run 16
------------

=========================  ===========  ============================================================
Stage                      Minutes      Result
=========================  ===========  ============================================================
synthesis                  6.2          70,512 cells, 81 clock gates, as run 15
floorplan                  1.7          52.67% starting utilisation
placement                  14.6
clock tree                 5.1          setup +4.3 ps, hold +9.8 ps after repair
global route               16.7         no overflow, 679,395 um, setup +5.1 ps
detailed route             174.2        first pass of 3 iterations ended at 1,282 violations, the second pass's 64 iterations ended at 1,282 too; beside the top's route
=========================  ===========  ============================================================

The ECO's first round started from setup -56.0 ps, hold +5.2 ps and 100 slew, capacitance and fanout violations on its own extraction, of which ``repair_design`` counted 36 (``RSZ-0034``). It buffered 15 ports, changed 319 nets and took the wires off 3,191. Its first route attempt stopped at ``DRT-1231`` on ``u_bank_arb/word[4][8]``'s scan enable, as in runs 14 and 15, and the second, with that net freed, routed to no violation. After round 1: setup +4.5 ps, hold -3.6 ps on one endpoint and 27 violations, of which ``repair_design`` counted 10. The repair therefore judges most of the nets that the extraction flags on its own estimate, which is the cause of the residual slew misses at both levels. The second round changed 37 nets, took the wires off 441 and routed to no violation on its first attempt. After round 2, on its own extraction: setup +8.5 ps, hold +10.0 ps and 14 slew, capacitance and fanout violations (runs 13 and 14: 42). The final stage, the views and sign-off of run 16 had not run when this record was written.

The route's second pass has cleared nothing since run 13 (475 violations then, 1,375 in run 15 and 1,282 here), and here it took about an hour. The ECO's route clears what is left in every run.

.. image:: 2026-12-24-slice-run16-route.png

The picture is ``layout_image.tcl`` on run 16's routed database before its ECO.

At the tree stage ``make metrics-slice METRICS_FROM=cts`` read the sinks at 263.4 to 335.6 ps at SS and the skew at 72.2 ps, which is attempt F of the clock budget's record exactly, since the synthesis and placement are run 15's.

Top run 8
---------

=========================  ===========  ============================================================
Stage                      Minutes      Result
=========================  ===========  ============================================================
slice views (tree stage)   3.0          one corner a session
synthesis                  1.2
floorplan                  1.3
placement                  23.7
clock tree                 7.3          76 gates with 538 copies, taps at 520.3 to 537.2 ps (target 528.8 ps); setup -4.4 ps, hold +10.1 ps after repair
global route               10.3         no overflow, 472,070 um; setup -52.1 ps on one endpoint (``u_pix_in/pix_tready``; run 7: -114.0 ps)
detailed route             84.5         0 violations, beside the slice's route
=========================  ===========  ============================================================

Run 6 had ended its tree stage at -82.4 ps on ``u_pix_in/pix_tready``. Run 8 is the first top built on the new synthesis of ``det_merge`` (R11), and its tree stage ends at -4.4 ps.

The trunk, read in OpenSTA on the routed top with the flow's own extraction (late arrivals at SS)::

    core_clk (in)                                  9.4
    clock_root/Y (BUFx16f_ASAP7_75t_SL)           31.4
    trunk_run_repeat1/Y (BUFx24_ASAP7_75t_SL)     80.1
    trunk_run_repeat2/Y (BUFx24_ASAP7_75t_SL)    128.1
    trunk_mid0/Y (BUFx24_ASAP7_75t_SL)           187.7
    trunk_half0_run_repeat1/Y (BUFx24_ASAP7_75t_SL)  232.6
    trunk_half0/Y (BUFx24_ASAP7_75t_SL)          280.5

Clock across both levels
------------------------

Both routed databases were extracted with the platform's rules and read by ``scripts/metrics/clock.py`` before either ECO (``make metrics-top METRICS_FROM=route`` with the slice's ``5_3_fillcell.odb``, ``build/trial/metrics-engine8``):

=========================================  ===================  ===================  ===================
Figure                                     Top run 5 (signed)   Top run 7, slice 15  Top run 8, slice 16
=========================================  ===================  ===================  ===================
Slice clock pins at SS, late               327.5 to 341.9 ps    345.6 to 350.8 ps    320.2 to 333.5 ps
Slice clock pins at SS, early                                                        278.1 to 289.7 ps
Slice tree behind its pin at SS            up to 333.1 ps       222.2 to 294.2 ps    221.0 to 284.0 ps
Top's own registers at SS                  580 to 775.0 ps      556.7 to 627.6 ps    546.5 to 590.6 ps
Insertion at SS (limit 595 ps)             775.0 ps             645.0 ps             617.5 ps
Skew at SS (limit 100 ps)                  203.3 ps             99.4 ps              76.4 ps
Skew at FF (limit 100 ps)                  124.7 ps             81.2 ps              73.0 ps
=========================================  ===================  ===================  ===================

Skew meets its limit at both corners with 24 ps to spare. The SRAM clock pins no longer lead the registers, and the slice's own skew is 63.0 ps at SS (run 15: 94.2 ps). Insertion misses by 22.5 ps, at ``u_slice5/u_bank_arb/data_nibble_hot[4][7]``. Both levels share the miss: the pins' late arrivals are 10 to 24 ps over the window's upper edge, and the slice's tree has a tail: 90% of its 8,647 sinks lie below 254.5 ps, but 221 lie above 265 ps, 217 of them ``bank_arb``'s ``word`` and ``data_nibble_hot`` registers.

The slice's latest sink against its earliest, read from the same extraction (late arrivals at SS, ps)::

    clock_root/Y                              30.8     clock_root/Y                         30.8
    clkbuf_0_core_clk_root/Y                  78.0     clkbuf_regs_0_/Y                     69.7
    clkbuf_1_0_0_core_clk_root/Y             104.4     clkbuf_0_core_clk_root_regs/Y        97.9
    clkbuf_2_0_0_core_clk_root/Y             128.7     clkbuf_1_0_0_core_clk_root_regs/Y   123.6
    clkbuf_3_0__f_core_clk_root/Y   33.5 fF  166.6     clkbuf_2_0_0_core_clk_root_regs/Y   150.0
    clkbuf_leaf_107_core_clk_root/Y 24.5 fF  226.8     clkbuf_4_2_0_core_clk_root_regs/Y   173.3
    u_bank_arb/_22131__split6/GCLK            282.7     clkbuf_5_4__f_core_clk_root_regs/Y  208.8
    u_bank_arb/data_nibble_hot[4][7]/CLK      284.0     u_mac_array/g_lane[4].factor[5]/CLK 221.0

The gate copies hang on a tree of their own, and the register tree joins it through ``clkbuf_regs_0_``. On the path to ``bank_arb``'s copies, a third-level buffer drives ten loads (33.5 fF, 54.9 ps of slew) and its leaf drives four copies spread over 24.5 fF, so the leaf takes 60.2 ps and the copy 55.9 ps on that slew, against about 29 and 23 ps on other branches. Smaller clusters for the gate copies' tree, or copies placed nearer their leaf, are the next changes for the slice's tree.

Four changes for that tail were tried at the tree stage on run 16's placement, 3 threads each (``build/trial/slice-cts-*``). The platform's 51 ohm/um for clock wires put run 16's latest sink at 335.6 ps against the 284.0 ps it routed to, while on M5, where the tree builder itself estimates them, it reads 283.8 ps, so the trials were judged on M5 too, and ``scripts/metrics/open_level.tcl`` now estimates clock wires so:

============================================================  ===================  ==========  ===================
Attempt on run 16's placement                                  Sinks at SS, M5      Skew        Result
============================================================  ===================  ==========  ===================
Run 16 (F)                                                     235.7 to 283.8 ps    48.0 ps     baseline
G: clusters of 10 within 30 um                                 235.2 to 296.0 ps    60.8 ps     SRAM branch later
H: BUFx12f and BUFx16f only                                    none                 none        no tree below the root, stopped
I: a 40 ps clock slew target in the tree stage's constraints   as run 16            as run 16   the tree builder ignores it
J: buffers on a net over 40 um or 8 loads one size up          218.2 to 271.8 ps    53.6 ps     12 ps earlier, to be routed
============================================================  ===================  ==========  ===================

J upsized 359 of the tree's buffers, so its clock power must be measured with its route. None of these changes went into the flow, since only a routed slice shows where the tail ends up.

The window check judges each pin's early and late arrival. The window of 290 to 310 ps could not hold both, since the derates put them about 30 ps apart at this latency, so it was derived again as 270 to 310 ps at SS and 205 to 240 ps at FF (``doc/plan.rst``, Clock budget; review row C17). All eight pins now miss only at the upper edge.

.. image:: 2026-12-24-top-run8-route.png

The picture is ``layout_image.tcl`` on run 8's routed database before its ECO.

The top's mutants
-----------------

``signoff run signoff/pde_top.toml --only mutants`` was tried again on 1.6d, with only the slice's placement beside it. Its two proofs took 13.6 and 12.4 GB within 5 minutes and the machine's available memory fell from 44 to 6 GB within 10 minutes, so the run was stopped before the slice's route, which needs about 27 GB, could be starved. The check does not fit this machine beside a flow run, and ``pde_top:mutants`` stays a tool row.
