Top trials: det_tready to det_merge's output stage
==================================================

The top was taken to global route on the slice's tree views (``make top-grt SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=6``, flow of ``a263961``) beside slice run 10's detailed route, to try top run 2's changes (trunk repeaters, the wider M8 and M9 mesh, ``pix_in``'s registered handshake, no exit lockup latch) before the routed slice's views were ready.

Trial 1: as committed
---------------------

The tree put the slice clock pins at 300.2 ps at SS (with the trunk repeaters), and the top's registers at 564.6 to 577.3 ps by tap. Global route had no overflow, but its repair left setup at -434.9 ps on 119 endpoints (TNS -1,793.9 ps), all behind ``det_tready``::

    470.0  1063.7 v input external delay
     10.9  1074.6 v det_tready (in)
     26.0  1100.6 v wire1858/Y (BUFx16f_ASAP7_75t_SL)                  x = 887 um
    133.2  1233.8 v u_det_merge/wire10795/Y (BUFx16f_ASAP7_75t_SL)     x = 749 um
    122.6  1356.4 v u_det_merge/place8395/Y (BUFx12f_ASAP7_75t_SL)     x = 610 um
     44.7  1401.1 v u_det_merge/_4637_/Y (OR2x6_ASAP7_75t_SL)          x = 536 um
     37.8  1438.9 v u_det_merge/_7593_/Y (OA21x2_ASAP7_75t_SL)         x = 535 um
     43.4, 91.6, 90.4  three BUFx12f back east                          x = 590, 700, 810 um
     28.7  1693.0 v u_det_merge/_7679__split5/ENA (ICGx4_ASAP7_75t_L)  x = 875 um
          1311.4   clock at the gate; slack -435.0

The ``det_*`` pins are on the east edge (x = 889.8 um), but the placer had left ``det_tvalid``'s register, the east queue and the output register's enable logic at x = 535 um, beside the merge multiplexer: the output stage has one net to the pins and one from the multiplexer, so its wire length is the same anywhere between the two. ``det_tready`` then crosses the strip twice in one cycle, and the gate's clock is about 200 ps ahead of its registers'. In the placement of ``2026-12-21-top-place-33-chains`` the output register lay at the east edge, and in top run 1 this path was not among the misses.

Moving cells after global placement
-----------------------------------

``top_port_cells.tcl`` moved cells to the pins after global placement, before legalisation (``83e0e35`` and three changes after it):

======================================================================  ==========================================
Moved after global placement                                            Result
======================================================================  ==========================================
registers of ``det_tdata``, ``det_tvalid``, ``det_tlast``, ``pix_tready``  tree stage stopped: a split clock gate
(61, through up to eight inverters and buffers) and 2 to 13 gates        (``u_det_merge/_7654__split7``) without its
behind ``det_tready``                                                   clock pin; setup -294.9 ps after repair
as above, and det_merge's 246 east-queue and output registers           setup -573.8 ps after the tree
                                                                        (``east_count`` to ``east_read``)
as above, and 455 gates that serve only moved cells                     setup -509.9 ps at placement, and -1,150 ps
                                                                        where ``pix_tready``'s gates had gone east
======================================================================  ==========================================

Moved after global placement, the registers leave behind the logic that the placer had put beside them, and each path then runs to the middle of the strip and back in one cycle; the gates that serve only the moved cells are few, because most of the east stage's logic also feeds the merge register or the queues' credits. So top run 2 places as trial 1 did (the moves are not sourced; the script stands in ``bc46a6f`` and was taken out of the flow after run 2), and ``top_cts_post.tcl`` keeps the reconnection of clock gates that come out of the tree without their clock pin.

Registers held at their pins during global placement
----------------------------------------------------

On branch ``top-anchor`` (not merged), ``top_port_cells.tcl`` becomes a ``PRE_GLOBAL_PLACE_TCL`` hook that puts the 247 registers (the output registers and det_merge's east stage) into the rows beside their pins, at most 12 um from the edge, and holds them (``FIRM``) through global placement; the scan stitching frees them before legalisation. Placed and given its tree in a work folder of its own (4 threads) from top run 2's floorplan, on the routed slice's views, it compares with top run 2 (no moves) as follows:

===============================  ==================================================  ==================================================
Stage (SS)                       Top run 2, as placed                                Registers held at their pins
===============================  ==================================================  ==================================================
placement (ideal clocks)         setup -2.4 ps                                       setup -59.3 ps (``stripe_dist``'s ``route_targets``)
after the tree and its repair    setup -172.5 ps on 96 endpoints (``det_merge``'s     setup -169.4 ps on 89 endpoints (``stripe_dist``'s
                                 gate enables), hold +9.8 ps                         gate enables), hold -44.4 ps at ``scan_lockup_15_0``
===============================  ==================================================  ==================================================

Held at their pins, the registers took ``det_merge`` off the worst paths, but the worst moved to ``stripe_dist``'s gate enables by as much, and a lockup latch lost its hold. Placement with ideal clocks does not show the miss at all: it comes with the tree, where each clock gate's clock arrives about 200 ps ahead of its registers, so these ideas have to be judged after the tree.

Next fix
--------

The misses of both placements are clock-gate enables that late signals reach across the strip. In the RTL, a skid register at ``det_merge``'s port would let ``det_tready`` reach only the output register and the skid register; and the gates whose enables miss could be left out of clock gating (``CLOCK_GATE_UNGATED``), so that the enables become data paths timed to the registers' later clock. Either needs a run after the tree to judge.
