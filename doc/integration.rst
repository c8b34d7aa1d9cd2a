Integration notes
=================

These notes are for the team that places Mandalay-PDE in the SoC. The engine is one hard block, ``pde_top``, with eight copies of the hardened slice ``pde_slice`` inside it.

Clocks
------

``core_clk`` enters at the middle of the west edge and ``ring_clk`` on the north edge. The two clocks are asynchronous to each other. Every crossing between them goes through a two-flip-flop synchroniser or is held stable under a synchronised qualifier.

The stream port delays (380 ps on ``pix_*`` and 470 ps on ``det_*``) count from the mean clock arrival at the engine's port registers, not from the ``core_clk`` port. The scaler's and the DSP's clocks must therefore arrive with the same latency as the engine's port registers, which the hand-off states with the clock latency window. If your clock tree cannot give them that latency, you must budget the difference as extra input or output delay.

The slices are clocked through one clock gate each, placed in the strip at each slice's clock pin. Every instance uses the same netlist, the same timing views and the same constraints, so every instance must see its clock pin inside one latency window, which is part of the hand-off:

======  ===================  ===================
Corner  Early arrival from   Late arrival up to
======  ===================  ===================
SS      270 ps               310 ps
FF      205 ps               240 ps
======  ===================  ===================

The window counts from the ``core_clk`` port. Hold is timed with the early arrival and setup with the late one, and the derates of 5% put the two about 30 ps apart at SS. The window is derived in the plan (Clock budget). The pins measured so far miss it at the upper edge, as the table below shows for top run 8 with slice run 16, both routed and read before their ECOs with the flow's own extraction. The eight pins lie within 13.3 ps of each other at SS, and the lower row mirrors the upper one.

==========  ========================  ========================
Instance    SS, early to late (ps)    FF, early to late (ps)
==========  ========================  ========================
u_slice0    287.7 to 331.4            220.3 to 253.8
u_slice1    289.7 to 333.5            222.1 to 255.7
u_slice2    278.4 to 320.5            211.4 to 243.3
u_slice3    278.1 to 320.2            211.2 to 243.1
u_slice4    287.7 to 331.5            220.3 to 253.8
u_slice5    289.7 to 333.5            222.1 to 255.7
u_slice6    278.5 to 320.6            211.5 to 243.3
u_slice7    278.2 to 320.4            211.3 to 243.2
==========  ========================  ========================

Port budgets
------------

The slice ``pde_slice`` is hardened once, and one netlist with one set of views and constraints serves all eight instances (``u_slice0`` to ``u_slice7``), so the budgets below hold for every instance without change. Each delay counts from the mean clock arrival at the slice's registers. After the clock tree, ``at_mean_arrival core_clk`` resolves it to the clock pin of the register nearest that mean at every corner, and the SRAM clock pins and clock gates are left out of the mean. That arrival is the latency at the slice's clock pin plus the slice's own tree. The top's strip registers, which launch into and capture from the slice ports, are balanced to it only while every instance's clock pin lies inside the latency window of the clock budget in the plan (Clocks and resets). If you time the assembled engine flat, you must therefore read each slice's budgets against its own instance's arrival, and an instance whose pin lies outside the window shifts its budgets by the difference. A late pin takes that difference from the setup of the slice's outputs and from the hold of its inputs. The top's layouts do not meet the window yet, and the README gives the pins as measured.

Sign-off reads the constraints without ``FLOW_SCAN_EN_FREE``, so ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. The flow sets that variable to repair hold on the shift paths as well. The table is generated from the slice's RTL and constraints by ``make port-budgets``, and ``make port-budgets-check`` fails when it no longer matches them.

.. include:: integration_ports.rst

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is synchronised in its own domain. Either can be asserted alone, and the behaviour of each is given in the interface document (Resets). Because every flip-flop is reset synchronously, the clock of a domain must run while its reset is asserted, for at least four cycles of that clock.

Ring
----

The engine is one node of the configuration ring, with the node number of the parameter ``RING_NODE``. The controller must wait for each response of the engine before it sends the engine another request. Packets for other nodes may come at any time and are forwarded unchanged.

Test
----

``scan_en`` selects shift. In shift mode both clocks run at 10 ns. There are 33 chains of at most 2,500 flip-flops each: 2,268 to 2,283 flip-flops in chains 0 to 31 and 269 in chain 32 on top run 5, with 2,158 to 2,159 in each of a slice's four chains (slice run 14), and all of them shift through the final netlists (``make scan-sim-top``, ``make scan-sim-slice``). Chain n (0 to 31) passes chain n mod 4 of slice n div 4, with a lockup latch where it enters the slice, and a share of the top's own core clock flip-flops. Each chain ends on the slice's last flip-flop, so ``scan_out`` changes on the rising edge of the shift clock. Chain 32 holds the ring clock's flip-flops.

Change ``scan_en`` only while both clocks are stopped or run at the 10 ns shift period, and at least 10 ns before the next rising edge of either clock. The engine's timing assumes this and does not check it.

Power
-----

The power grid of the top runs on M8 and M9 over the whole die, in 1.5 um straps on a 5 um pitch, and expects a VDD and a VSS bump every 50 um on each rail, staggered. Each bump is a 20 um pad, which the drop analysis feeds at seven points across its width. The VDD array starts 12.5 um from the die's west edge and 37.5 um from its south edge, and the VSS array 37.5 um and 12.5 um (``flow/pde_top/bumps.toml``, written by ``flow/scripts/bump_sources.py``).

The static IR-drop budget of 2% a rail is split into 0.4% inside a slice and 1.6% in the top. The drop analysis takes each SRAM at 2.5 mW while it is accessed, which is an estimate and not a characterised figure.

==========================================  ===================  ===================
Figure at TT (0.7 V)                         Measured             Run
==========================================  ===================  ===================
Engine power over the bench's load window   933.1 mW             top run 5
Power of one slice                          115.8 mW             slice run 14
Supply current a rail                       about 1.33 A         top run 5
Drop inside a slice (limit 0.4%)            passes (0.28%)       slice runs 10 and 14
Drop in the top on VDD (limit 1.6%)         passes               top run 5
Drop in the top on VSS (limit 1.6%)         1.647%               top run 5, bump points of ``896f288``
==========================================  ===================  ===================

The VSS drop is worst at the middle of ``u_slice0``, and the grid over the slices is the next place to lower it.
