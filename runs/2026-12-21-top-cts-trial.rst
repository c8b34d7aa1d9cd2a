First clock tree of the top
===========================

The placed top (``make top-place SLICE_ABSTRACT_FROM=cts``, RTL of ``77c3fdb``, 8 threads) was given a first clock tree with the stock tree builder, to see how far the stock tree is from the plan's clocking. The slice was read through its views after its own clock tree (``SLICE_ABSTRACT_FROM=cts``): 2.4 fF at ``core_clk`` and a clock-tree path of 221 to 306 ps at SS (139 to 185 ps at FF). The hooks (``flow/scripts/top_cts_pre.tcl``) put the eight slice gates on ICGx4 at their slices' clock pins, copied each of the top's 72 gates per 16 registers (190 copies) and locked a BUFx16f at the clock port. The run was stopped during hold repair; nothing of it is kept.

The tree misses the plan in three ways:

- The trunk is slow. The gates' clock pins are reached at 430 to 500 ps at SS: 140 ps for the wire from the west edge to the first branch (two BUFx10 that the tree builder added on 450 um of wire) and six buffer levels after it. With the slice's own 306 ps, insertion would reach 800 to 880 ps against 595 ps.
- The tree builder balances the top's registers to the slices' registers through the slices' clock-tree path, with 407 delay buffers. That is the plan's intent, but it also put the registers that enable the slice gates (``u_slice_clock/enable``) about 730 ps after the gates that they drive, so their paths to the gates missed setup by up to 1,073 ps before repair.
- Hold repair then started to pad every path from those late registers to early ones and had added 3,731 buffers when the run was stopped.

An earlier trial outside the flow, with the slice gates on a net of their own and the top's registers behind a BUFx4 delay chain (``-clk_nets``), was not usable: the tree builder skipped the registers' net with ``CTS-0105`` ("already has clock buffer top_delay_0"), a BUFx4 being one of its own buffer cells, and the placed abstract's clock-tree path of 2 ns put the slice pins at 3.3 ns.

A global route of the placed top (``global_route`` on ``3_place.odb``, 4 threads, 35 s) had no overflow on any layer and used 6.2% of M2 to M7, so the top's placement is routable.

Next: a built trunk along the strip with the slice gates and their enable registers at its end, and the rest of the top's registers on a branch delayed by the slice's own latency, as in the plan; and a slice tree that is shallower than the 234 to 318 ps of ``2026-12-21-slice-cts``, since trunk, gate and slice must fit in 595 ps.

Trunk trials
------------

Balanced trunks to the eight slice gates were built by hand outside the flow on the same placed top, to find the trunk's floor: a BUFx16f at the port, repeaters on straight segments to the middle of the gates' span (x = 430 um), to the middle of each half and to each pair of gates, all on the strip's centre line, with wires estimated on M5. Late arrivals at the gates' clock pins at SS:

=======================================  ============  ===================
Repeaters                                Repeaters     Gate clock pins
=======================================  ============  ===================
BUFx16f (LVT) every 80 um                20            513 to 516 ps
BUFx12f (LVT) every 60 um                24            526 to 529 ps
BUFx16f (SLVT) every 80 um               20            about 453 ps
BUFx16f (SLVT) every 120 um              12            about 426 ps
=======================================  ============  ===================

The gates are balanced to within 3 ps, but each LVT repeater stage takes 35 ps for 80 um of wire, so the 780 um from the port to the farthest gate cost 0.44 ps/um. With the slice's own 306 ps and the gate, insertion would still be about 750 ps against 595, so the wire layer (M7, wider wires) and the slice's depth are the next levers.
