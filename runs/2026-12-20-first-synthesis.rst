First synthesis and the choice of LANES
=======================================

The complete slice RTL (commit ``da0cb89`` for the RTL) was synthesised flat with Yosys and ABC on the ASAP7 RVT libraries at SS, with ``LANES`` at 12 and at 16, to set ``LANES`` and the slice outline. The flow's own hierarchical synthesis (``make slice-synth``, which maps without ABC and keeps the units) then gave the count by unit at the chosen value.

The slice is far larger than the plan's estimate of 26,000 cells. Every legal ``LANES`` is over it, and 12 is the smallest and therefore the nearest, so ``LANES`` is 12. The bench's workload still retires a block in 276 cycles at 12 lanes (limit 400), so nothing is lost in throughput.

==========  ==============  =============  ============
LANES       Cells (ABC)     Cell area      Flip-flops
==========  ==============  =============  ============
12          62,423          8,082 um2      8,334
16          71,316          9,246 um2      not counted
==========  ==============  =============  ============

Cells by unit at 12 lanes, from the flow's hierarchical synthesis (``build/flow/pde_slice/cells_by_unit.txt``, without ABC, before scan)::

    unit            cells   flops
    u_pair_gen      18486    1217
    u_bank_arb      11931    1720
    u_mac_array     11833    1263
    u_win_score     10146    1674
    u_slice_ctrl     7505    1461
    u_line_buf       3721     332
    u_block_stats    3266     561
    u_cell_hist      1811     196
    u_grad_bin       1585     176
    total           70424    8667

The stage-2 operand path (``pair_gen`` and ``bank_arb``) is 43% of the slice. About half of ``pair_gen`` is the per-lane 32-to-1 selection of h_j and its index, and most of ``bank_arb`` is the crossbar that gives each lane any of the 160 nibbles of the ten bank words. Limiting a bank word to four merged lanes a cycle would roughly halve that crossbar for about 0.03 cycles a window. This is not built.

Outline. With 12,318 um2 of macros and about 9,000 um2 of cells after scan insertion, 54% starting utilisation needs a core of about 40,000 um2. The slice outline is therefore 210.6 x 194.4 um (core 208.44 x 192.24 um), which the floorplan reports at 53% (``Design area 21286 um^2 53% utilization``). The first guess of 182 x 168 um placed at 78%.

Not done here: the top's outline from the new slice, and a synthesis of ``pde_top``.
