Slice placement with the placer's timing loops
==============================================

``pde_slice`` at 12 lanes on the 210.6 x 194.4 um outline was placed again with two flow changes, and now meets the trial bar with margin: WNS +2.6 ps and no failing endpoint after detailed placement at SS, with scan, clock gates, 5% derates and 28 ps of uncertainty.

The previous run at 12 lanes had the placer's timing loops off and ``scan_en`` free and single-cycle in the flow's constraints. Its repair after placement then started from the unbuffered ``scan_en`` net to 8,635 scan enables and 81 clock-gate test enables, spent 25 minutes in ``repair_design`` buffering that net and the synchronous reset, and gave up at -163 ps. A run on the 182 x 168 um outline with the same settings showed the same pattern (``repair_design`` 27 minutes, -216 ps after repair), so the cost lay in those settings, not in the outline.

Two changes fixed it. The functional SDC now gives ``scan_en`` ten core periods for setup while the flow leaves it free, since it only switches between shift and capture at the tester's 10 ns; sign-off still holds it at 0, so the exception never reaches sign-off. The placer's timing loops are back on: they buffer the large nets while the cells still move, and the repair after placement has only 18 endpoints left to fix.

=====================================  ==========  ==========  ================  ===========  ============  ===========  ===========
Run (12 lanes, 210.6 x 194.4 um)        GP (min)    Repair      WNS after repair  WNS placed   TNS placed    SLVT share   ci-flow
=====================================  ==========  ==========  ================  ===========  ============  ===========  ===========
No timing loops, scan_en single cycle   6.3         25 min      -163 ps           -159.1 ps    -46,162 ps    0.7%         44 min
Timing loops, scan_en ten cycles        20.1        1.3 min     +1.2 ps           +2.6 ps      0             0.04%        34 min
=====================================  ==========  ==========  ================  ===========  ============  ===========  ===========

Report lines::

    [INFO GPL-0042] Number of overflowed tiles: 6390 (5.08%)
    0* | ... |  -67.969 |  -1115.7 | ... | 18 | u_block_stats/partial_upper[18]
    place_repair: RVT 62741 LVT 4819 SLVT 26 of 67586 cells, SLVT share 0.0%
    check_floorplan: pass utilisation: 53.8% of the placement area (cells and macros), target 50.0 to 60.0%
    check_floorplan: PASS

Worst paths after detailed placement, all inside one unit::

     2.6  u_block_stats/sum_count[4]      u_block_stats/operand_byte[2]   u_block_stats
     5.1  u_block_stats/partial[10]       u_block_stats/product[31]       u_block_stats
     5.3  u_block_stats/square_sum[1]     u_block_stats/square_sum[19]    u_block_stats
    12.7  word_valid                      busy (port)                     (top) > u_slice_ctrl
    13.6  u_grad_bin/absolute_x[0][11]    u_grad_bin/bin_select[11]       u_grad_bin

Cells by unit at synthesis (``build/flow/pde_slice/cells_by_unit.txt``): ``pair_gen`` 18,788, ``bank_arb`` 11,931, ``mac_array`` 11,833, ``win_score`` 10,054, ``slice_ctrl`` 7,466, ``line_buf`` 3,721, ``block_stats`` 3,266, ``cell_hist`` 1,811, ``grad_bin`` 1,585, glue 140; 70,595 in all with 8,667 flip-flops and 81 clock gates.

Run time on 8 threads: synthesis 6.0 minutes, floorplan 1.5, placement 26.0 (global placement 20.1, resizing and repair 1.3, detailed placement 4.1), 34 minutes for ``make ci-flow``, against about 12 wanted. The timing in this record is the flow's, with ``scan_en`` free and given ten cycles; it was not re-read with ``scan_en`` held at 0.

Still open: the four chains hold 2,158 or 2,159 flip-flops, so each of the top's chains, which passes at least two of them, exceeds 2,500. Routing, the clock tree and hold were not run.
