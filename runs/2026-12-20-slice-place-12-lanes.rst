Slice placement at 12 lanes
===========================

``pde_slice`` with ``LANES`` = 12 (RTL at commit ``0f8996e`` for the back end and ``da0cb89`` for the pair path; the later part-select rewrite in ``win_score`` changes no logic) was taken through synthesis, floorplan, scan insertion and placement on the outline of 210.6 x 194.4 um that the first synthesis set, with 8 threads. Global placement ran without its timing loops, and setup was repaired once after it.

The floorplan now meets its target, and placement is legal, but setup misses the trial bar of -47 ps by far. The floorplan and scan check passes every item, including 55% utilisation of the placement area and four chains of at most 2,500 flip-flops. The early sign-off run on the placed database passes lock, placement (taps), sdc, constrained and exceptions.

Setup is reported here with ``scan_en`` held at 0, as in the functional mode of sign-off. The flow itself leaves ``scan_en`` free so that hold repair later sees the shift paths, and its own repair therefore spent its effort on about 8,600 paths from the unbuffered ``scan_en`` port to the scan-enable pins (-1,553 ps at the start of repair, -163 ps at its end).

=====================================  ===========  ==============  ===========
Point                                  WNS (ps)     TNS (ps)        SLVT share
=====================================  ===========  ==============  ===========
Trial placement, 16 lanes, 182 x 168   -23.6        -130            1.2%
This run, functional (scan_en = 0)     -159.1       -46,162         0.7%
=====================================  ===========  ==============  ===========

Worst paths (``scan_en`` = 0)::

    -159.1  u_slice_ctrl/live_windows[1]       u_slice_ctrl/live_windows[46]         u_slice_ctrl
    -157.2  u_block_stats/sum_count[3]         u_block_stats/operand_word[1]         u_block_stats
    -157.0  u_pair_gen/segment_above[0][21]    u_pair_gen/lane_stage_index[2][8]     u_pair_gen
    -156.1  word_data[5]                       u_slice_ctrl/window_columns[1]        (top) > u_slice_ctrl
    -154.6  u_grad_bin/absolute_x[0][14]       u_grad_bin/bin_select[11]             u_grad_bin
    -153.4  u_bank_arb/lane_valid[4]           u_mac_array/g_lane[3].factor[9]       u_bank_arb > u_mac_array

Causes read from the paths. The worst path is the lowest-set-bit search over the 75 live-window flags that the live-window skipping added to ``slice_ctrl``: ten levels of AND gates with fanouts up to 24 before the flag update. The lane-valid path into ``mac_array`` is an OR reduction followed by a chain of 13 buffers that drive one enable to all lanes, so the enable must be registered and duplicated per lane. ``block_stats`` selects its multiplier operand with a counter-driven 32-to-1 multiplexer in one cycle. These are RTL fixes: a two-level (group and member) search for the live windows, a registered per-lane enable, and a pipelined operand select.

Report lines::

    [INFO GPL-0042] Number of overflowed tiles: 5521 (4.39%)
    place_repair: RVT 64441 LVT 1798 SLVT 483 of 66722 cells, SLVT share 0.7%
    Design area 21286 um^2 53% utilization.
    check_floorplan: pass utilisation: 55.0% of the placement area (cells and macros), target 50.0 to 60.0%

Run time on 8 threads: synthesis 5.1 minutes, floorplan 1.3, placement 37.9 (global placement 6.3, repair 25).

Not checked: routing, the clock tree, hold, and the top with this slice.
