Slice trial placement
=====================

The first full-size netlist of ``pde_slice`` (``LANES`` = 16) was taken through synthesis, floorplan, scan insertion and placement with ``make ci-flow``, at SS with the scan flip-flops, the clock gates, 5% derates and the 28 ps setup uncertainty in. The RTL was the slice as first assembled. Its procedural ``$error`` checks stopped ``read_slang``, so this run read a build copy with those lines emptied; the RTL has since turned them into immediate assertions and reads unchanged.

Placement meets the timing bar but not the floorplan. Synthesis gave 89,382 cells and 8,857 flip-flops, about three times the plan's 26,000 to 39,000 cells and 2,800 flip-flops, and 10,500 um2 of cells where the outline allows 4,200. The 182 x 168 um slice therefore starts at 76% and places at 78% instead of 54%, and 15% of the global-placement tiles overflow. The floorplan check fails on utilisation and passes every other item (macros, keep-outs, pin edge, chains, layers).

Two units carry most of it: ``bank_arb`` (25,055 cells, 1,830 flip-flops) and ``pair_gen`` (23,876 cells, 1,449 flip-flops), both of which grow with ``LANES``. The four chains hold 2,207 flip-flops each, close to the 2,500 limit, and the top's sixteen chains can't pass 32 slice chains of that length (4,400 to 6,600 a chain). Flip-flops per slice have to come down to about 4,500 before the top's chains can meet the limit.

Global placement took 29 minutes of the 53, most of it in the routability and timing-driven loops, which can't relieve a core that is this full. The setup repair after placement cleared the paths that global placement left at -324 ps with 1,302 cell swaps, almost all to LVT, and legalising gave back 24 ps.

=====================================  ===========  =================  ==============
Point                                  WNS (ps)     TNS (ps)           SLVT share
=====================================  ===========  =================  ==============
Global placement, repair_design        -324         -36,230            0%
Setup repair at placement              +0.07        0                  1.2%
Detailed placement                     -23.6        -130               1.2%
=====================================  ===========  =================  ==============

Worst paths after detailed placement::

    -23.6  u_mac_array/window_sum[25]     u_win_score/scale_sum[38]      u_mac_array > u_win_score
     -9.2  u_block_stats/operand_word[1]  u_block_stats/partial_low[19]  u_block_stats
     -8.5  u_pair_gen/pass_word_offset[22] u_pair_gen/queue_position[0][5] u_pair_gen > u_bank_arb > u_pair_gen
     -7.1  u_mac_array/g_lane[10].saved_sum[7] u_mac_array/products[1][59] u_mac_array
     -2.2  cfg_addr[5]                    u_slice_ctrl/stage2_threshold[25] (top) > u_slice_ctrl

Report lines::

    [INFO GPL-0042] Number of overflowed tiles: 14465 (15.37%)
    place_repair: RVT 78342 LVT 7593 SLVT 1044 of 86979 cells, SLVT share 1.2%
    Design area 23545 um^2 79% utilization.
    check_floorplan: FAIL utilisation: 78.2% of the core (cells and macros), target 50.0 to 60.0%

Run times on 8 threads: synthesis 7.3 minutes (ABC 5 of them), floorplan 3.5, global placement 28.7, resizing and setup repair 7.2, detailed placement 5.0. The early sign-off run passed lock, placement (taps), exceptions, constrained and sdc on the placed database.

Not checked: routing, the clock tree, hold, and the SRAM clock pins' hold buffers, which come after placement. The congestion figure is global placement's estimate, not a global route.
