Clock budget, slice run 15 and top run 6
========================================

Slice run 14 and top run 5 missed insertion (775.0 ps against 595), skew (203.3 ps against 100) and the slice window (pins at 327.5 to 341.9 ps against 240 to 300) at SS. The plan's clock budget was derived again from their stages (``doc/plan.rst``, Clock budget), and the tree of each level was changed at the causes that the path reports showed. The changes were judged at the tree stage with ``make metrics-slice METRICS_FROM=cts`` before anything was routed, and went into one rebuild of each level from synthesis with the other changes that alter synthesis: register arrays mapped element by element for the rtl check, ``det_merge``'s grant path and clock gates (R11), ``ring_node``'s constant bit (R12) and a fanout limit of 24 in the slice's constraints.

Where the latency went
----------------------

Read from sign-off's netlists and SPEF of slice run 14 and top run 5 in OpenSTA at SS:

* The slice's latest sink (``u_mac_array/g_lane[4].factor[0]``) is reached through the port buffer and seven LVT buffers (``clkbuf_regs_0_``, then levels 0, 1, 2, 4, 5 and the leaf), about 30 ps each. The tree builder puts the 442 gate copies on a tree of their own and joins the register tree to it through ``clkbuf_regs_0_``.
* The trunk's five BUFx24 stages took 42 to 62 ps each. The wide rule's wires extract at 13 to 20 ohm/um (``trunk_run_repeat1_out``: 2,869 ohm and 15.0 fF), because the router broke each run into short M4 and M5 jogs, about 18 on that run alone, while the extraction gives a wide wire no lower resistance.
* ``u_cfg_regs/held_wdata[21]`` at 775.0 ps sat below a gate copy (``_10131__split8``) whose eight registers spread along the strip, so the tree builder built three levels under the gate.

Slice tree at the tree stage
----------------------------

Each attempt ran the tree stage on slice run 14's placement (``build/trial/slice-cts*``, 4 threads), measured by ``make metrics-slice METRICS_FROM=cts`` (clock wires at the platform's 51 ohm/um, so all figures read higher than routed).

=========================================  ===================  ==========  ============================
Attempt                                    Sinks at SS (ps)     Skew (ps)   Result
=========================================  ===================  ==========  ============================
Run 14 as routed (LVT tree)                288.2 to 421.4       133.1       baseline
A: SLVT root, tree, gate copies, SRAM      252.8 to 329.2       76.4        kept
B: A with clusters of 30 within 80 um      219.1 to 404.2       185.1       SRAM branches 80 ps later
C: A with BUFx12f and BUFx16f only         none                 none        stopped in ``cts_post.tcl``
D: A with clusters of 20 within 60 um      233.1 to 385.0       151.9       SRAM branches later
Run 15 (A, new synthesis, fanout limit)    243.7 to 325.9       82.2        in the rebuild
=========================================  ===================  ==========  ============================

B and D have fewer tree levels, but the SRAM buffers hang one level above the nearest leaf, which is then much earlier or later than the registers. C's shallower tree left an SRAM's nearest leaf without a buffer above it, and ``cts_post.tcl`` stopped on it (``invalid command name "NULL"``).

Top tree at the tree stage
--------------------------

On top run 5's placement with the SLVT cells and gate copies split to 30 um (``build/trial/top-ctsA``), the top had 344 gate copies instead of 263 and no gate or group buffer with a tree of its own (61 before). The taps reached the target within 8 ps on the flow's own estimate::

    top_cts_post: slice clock pins at 300.3 ps, slice tree middle 273.6 ps, target 573.9 ps
    top_cts_post: tap 1, 1828 register clock pins at 576.9 ps mean after 5 delay cells
    top_cts_post: tap 2, 1846 register clock pins at 574.1 ps mean after 5 delay cells

``make metrics-top METRICS_FROM=cts`` can't judge the top at this stage. It estimates the trunk at the platform's 51 ohm/um for clock wires and read the slice pins at 677 to 681 ps, so the trunk's change is judged on the routed top only.

Slice run 15 routed
-------------------

Slice run 15 was built from synthesis with the element-wise arrays, the fanout limit of 24 and the SLVT tree (70,512 cells, 81 clock gates). Its route took 154 minutes on 8 threads beside the top's routes, 50 of them in the second pass, which ended at 1,375 violations for the ECO's route to clear. Before the ECO, on the ECO's own extraction: setup -58.8 ps (TNS -276.3 ps), hold +3.6 ps and 94 slew, capacitance and fanout violations (run 13: -14.3 ps and 104). The clock, read by ``scripts/metrics/clock.py`` on the routed database and that extraction (``build/trial/metrics-slice15r``):

=========================  =====================  =====================
Sinks at SS                Slice run 14 (routed)  Slice run 15 (routed)
=========================  =====================  =====================
Flip-flops                 up to 333.1 ps         222.2 to 294.2 ps, mean 245.3 ps
SRAM clock pins            from 244.2 ps          200.1 to 233.9 ps
Skew inside the slice      88.9 ps                94.2 ps
=========================  =====================  =====================

The latest sink came 39 ps earlier, and 98% of the flip-flops lie at 220 to 270 ps, but 149 lie above 270 ps and the SRAM branches now arrive 20 to 45 ps ahead of the flip-flops. The SRAM buffers are fed one level above the nearest leaf buffer, which with SLVT buffers is too early. Fed at the leaf's level instead (attempt E, ``SRAM_CLOCK_LEVELS_UP = 0``), the tree stage on run 15's placement read the SRAMs at 279.5 to 335.7 ps against the registers' 263.4 to 325.9 ps, and the skew at 72.2 ps instead of 82.2 ps (attempt F, the same stage as run 15). That is in the flow for the next slice. Finding why ``u_bank_arb``'s ``word`` and ``data_nibble_hot`` registers (148 of the 149) are the latest is the next step for the slice tree.

The ECO's first round took 90 minutes. Its first route attempt stopped at ``DRT-1231`` on ``u_pair_gen/values[123]``'s scan enable, and the second routed clean after that net was freed. After round 1, on its own extraction, setup is +2.3 ps, hold -2.2 ps, and 25 slew, capacitance and fanout violations are left, against 45 after round 1 in runs 13 and 14. The second round, on 50 changed nets, was still routing when this session ended, so run 15 has no final stage or sign-off yet.

Top run 6: the trunk at the layer's own width
----------------------------------------------

Top run 6 was built from synthesis on slice run 15's tree-stage views with the SLVT cells, the split gate copies and the trunk without its wide rule. Its tree stage ended at setup -82.4 ps (``u_pix_in/pix_tready``) and hold +10.0 ps, global route at -129.3 ps on that one endpoint with no overflow, and detailed route reached 0 violations in 72 minutes (top run 4: 136 minutes). The flow's final stage was run on the routed database without the ECO, and ``scripts/metrics/clock.py`` read its netlist and the flow's own extraction with slice run 14's routed netlist (``build/trial/metrics-top6``):

=========================================  ===================  ===================
Figure at SS                               Top run 5            Top run 6
=========================================  ===================  ===================
Slice clock pins                           327.5 to 341.9 ps    407.8 to 454.6 ps
Top's own registers                        580 to 775 ps        626.8 to 736.7 ps
Top's register spread                      182.5 ps             109.8 ps
=========================================  ===================  ===================

The jogs went: the port's first run extracts at 1,845 ohm (2,869 in run 5) and is 141 um of M6 with 0.6 um of M4. At the layer's own width, however, signal wires took the neighbouring tracks, and the runs' capacitance rose from 14 to 25 fF to 25 to 38 fF (``trunk_run_repeat1_out``: 15.0 to 37.6 fF). Each stage then took 53 to 95 ps instead of 42 to 62 ps::

    trunk_run_repeat1/Y (BUFx24_ASAP7_75t_SL)   39.9 fF   53.5 ps    85.1
    trunk_run_repeat2/Y (BUFx24_ASAP7_75t_SL)   37.1 fF   95.1 ps   180.3
    trunk_mid0/Y (BUFx24_ASAP7_75t_SL)          28.3 fF   87.4 ps   267.6
    trunk_half0/Y (BUFx24_ASAP7_75t_SL)         57.4 fF   61.8 ps   394.0

The trunk goes back to the wide rule. The split gate copies did what they were for: no top register sits below a gate's own tree, and the top's own spread fell from 182.5 to 109.8 ps, though the taps were sized to a pin latency about 130 ps earlier than the route gave. Top run 7 repeats run 6 from its placement with the wide trunk. Run 6 gets no ECO.

Top run 7: the wide trunk again
-------------------------------

Top run 7 repeats run 6 from its placement with the trunk's wide rule back. Global route ended at -114.0 ps on ``u_pix_in/pix_tready`` with no overflow, and detailed route reached 0 violations in 55 minutes. Its routed database, extracted by the flow's rules, was read by ``scripts/metrics/clock.py`` with slice run 15's routed netlist and extraction (both before their ECOs, ``build/trial/metrics-top7``):

=========================================  ===================  ===================
Figure                                     Top run 5            Top run 7
=========================================  ===================  ===================
Slice clock pins at SS                     327.5 to 341.9 ps    345.6 to 350.8 ps
Top's own registers at SS                  580 to 775.0 ps      556.7 to 627.6 ps
Insertion at SS (limit 595 ps)             775.0 ps             645.0 ps
Skew at SS (limit 100 ps)                  203.3 ps             99.4 ps
Skew at FF                                 124.7 ps             81.2 ps
=========================================  ===================  ===================

Skew across both levels now meets its target before the ECO, with no margin. Insertion misses by 50 ps, set by the trunk (pins at 346 to 351 ps, outside the 290 to 310 ps window) and by the slice's ``bank_arb`` tail (294.2 ps behind the pin).

Static drop at the top
----------------------

Two changes of the bump feed points were tried on top run 5 with ``signoff run --only power,ir`` (power 933.08 mW, each slice at its own 115.8 mW):

=========================================================  ==========  ==========
Feed points                                                VSS         VDD
=========================================================  ==========  ==========
Run 5: VSS three quarters of a pitch in on both sides      1.7346%     1.5899%
Rails balanced (VDD a quarter pitch in from the west)      1.7113%     1.6131%
Balanced, seven points across each 20 um pad               1.6469%     passes
=========================================================  ==========  ==========

The drop is worst at the middle of ``u_slice0`` (112.9, 102.8) on both rails. The points now model the whole pad instead of three points over 14 um. VSS still misses 1.6% by 0.05 points, so the grid over the slices is the next place to look.

Review
------

The changed plan section was worked through by a reviewer who read only the requirements and that section. Its sixteen findings (C1 to C16) and the plan's answers are in ``doc/design_review.rst`` (Clock budget review).

Not yet measured
----------------

Slice run 15's ECO and sign-off, and top run 7's ECO and sign-off.
