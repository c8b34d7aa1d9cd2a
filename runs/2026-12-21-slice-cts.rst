Slice clock tree
================

The clock tree of ``pde_slice`` was built on the placed 12-lane slice of the 2026-12-20 placement run, in five runs of the flow's clock-tree stage (``make slice-cts``, 8 threads, both corners loaded). Each run changed only the tree's hooks (``flow/scripts/cts_pre.tcl``, ``cts_post.tcl``) and their settings, so the placement underneath is the same. The stock tree put the registers 334 to 477 ps behind the slice's clock pin at SS, far over the 220 ps that the plan gives the slice. The final run puts them at 234 to 318 ps.

Latencies are the rising-edge arrivals at SS, midway between early and late, read with the functional SDC after the tree (``::clock_tree_built`` set), parasitics estimated from placement and clock wires on M5. Setup and hold are after the repair at both corners that follows the tree.

=======  ========================================================  ==================  ===============  ==========  ==========  ==========
Run      Change                                                    Registers (ps)      SRAMs (ps)       Setup WNS   Hold WNS    Hold cells
=======  ========================================================  ==================  ===============  ==========  ==========  ==========
1        Stock tree, SRAMs hung on a leaf's input net              334 / 403 / 477     438 to 477       -0.8        +9.4        5,323
2        Gates copied per 24 nearby registers on ICGx2             314 / 354 / 387     376 to 415       +5.1        +9.4        241
3        ICGx4 per 16 registers, no subtree below a gate           290 / 326 / 382     352 to 395       +5.1        +9.6        2,582
4        SRAM buffer one level up and outside the macro's halo     290 / 327 / 377     306 to 358       +5.1        +9.6        1,653
5        Root buffer locked at the clock port                      234 / 269 / 318     248 to 299       +5.1        +9.2        1,795
=======  ========================================================  ==================  ===============  ==========  ==========  ==========

Registers are given as minimum / mean / maximum.

The first run showed two causes in its paths. The tree builder put the 81 clock gates on a tree of their own and counted each gate's subtree (up to 691 registers behind one ICGx1) as insertion delay, so it delayed the whole register tree by four delay buffers (138 ps) to match. The port's driver also took 78 ps into the 19 fF wire to the tree's first buffer in the middle of the slice. Copying each gate for every group of up to 16 nearby registers, on ICGx4, and building the tree only above the gates (``-clk_nets core_clk_root``) removed the delay buffers. A BUFx16f at the port took the wire off the port's driver, but the tree builder moved it to the middle of the slice until it was locked in place (run 5). The SRAM clock buffers drive 25 fF each, so they are fed one level above the nearest leaf buffer, which puts the SRAMs among the registers.

Report lines of run 5::

    cts_pre: took 17 SRAM clock pins off the tree
    cts_pre: 81 clock gates on ICGx4_ASAP7_75t_L, 361 copies added for groups of at most 16
    cts_pre: BUFx16f_ASAP7_75t_L locked at the clock port (90.99, 193.05) drives core_clk_root
    [INFO RSZ-0032] Inserted 1795 hold buffers.
    worst slack max 5.07
    worst slack min 9.22

The hold buffers are 1.4% of the standard-cell area and SLVT cells 0.2% of the cells (``scripts/metrics/cells.py`` on the run's ``4_cts.odb``).

Still open: the registers spread over 84 ps inside the slice, which leaves only 16 ps of the 100 ps skew budget to the top, and the mean of 269 ps is about 50 ps over the plan's 220 ps. The register tree is still seven buffers deep below the root, and the first buffer of each tree drives the wire from the port on the north edge to the middle of the slice (52 and 65 ps). Neither was changed in these runs.

Tree shape trials
-----------------

Three shapes of the run-6 tree were tried outside the flow on the slice's second placement (``2026-12-21-slice-route``), with the same hooks and only the SS libraries loaded, reading the late arrival at every register (so about 30 ps above the midway figures of the table):

===================================================  ========================  ==============
Tree builder options                                 Registers min/mean/max    Clock buffers
===================================================  ========================  ==============
Flow's settings                                      276 / 302 / 336           594
Sink clusters of up to 30 within 60 um               264 / 294 / 336           269
Clusters of up to 40 within 80 um                    248 / 287 / 336           222
===================================================  ========================  ==============

Larger clusters halve the clock buffers and lower the mean, but the latest register stays at 336 ps and the spread grows, so the flow's settings were kept. The latest registers sit six buffers below the root, and the first of them (a BUFx8 at the port driving the wire to the middle of the slice) takes 50 ps.
