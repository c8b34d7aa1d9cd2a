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

The routed slice run 15 and top run 6, their ECOs and sign-off.
