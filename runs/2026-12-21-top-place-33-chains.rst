Top placement with 33 scan chains
=================================

``pde_top`` at commit ``77c3fdb`` was taken through synthesis, floorplan, scan stitching and placement around eight copies of the placed 12-lane slice, read through the same abstract as in the previous top run, with 4 threads. The slice stages were held back with ``make -o slice-abstract top-place FLOW_THREADS=4``, because the thread count is part of every stage's command and would otherwise have rebuilt the slice.

The scan and constraint faults of the previous run are closed. The floorplan and scan check passes every item, with 32 chains of 2,274 to 2,277 flip-flops and a ring chain of 269. The early sign-off passes lock, placement, constrained, exceptions and sdc on the placed top and on the synthesized netlist, and no top row is left in ``signoff/pending``. The scan shift simulation (``make scan-sim-top`` on this database, with the placed slice in each instance) shifts through all 33 chains, 73,068 flip-flops, with the lag and inversion that the stitching reports. Setup misses by 8.7 ps on three merger endpoints.

Causes and fixes
----------------

The RTL had 16 scan ports, so each core chain passed two or three slice chains. ``pde_top`` now has the plan's 33 ports, and chain n passes chain n mod 4 of slice n div 4.

The slice drives bit 63, x[1:0], x[11:8], y[1:0] and y[11] of ``det_data`` from constants, so 80 merger registers had no timed input. The merger now takes only kind, level, x[7:2], y[10:2] and score (54 bits a slice), keeps 58 bits a record and puts the zeros back at ``det_tdata``. That also removes 206 flip-flops (4,194 to 3,988).

The false path to ``scan_out`` and the scan-input multicycles matched nothing on the synthesized netlist, where the RTL tied the scan ports. The RTL now joins each slice chain to its ports, and the stitching puts the top's flip-flops and lockup latches in behind the port buffers. Chain 32 is still tied in the RTL.

The flow's own check listed 68 unconstrained endpoints: the credit counters of ``stripe_dist`` and the chain links behind them. The credits were an unpacked array, which synthesis made into a memory with write enables that are always high, and eight clock gates got their enable tied on. With the enable constant, the timer disables the gate's unconditional arc and passes only the falling edge, so the rising-edge flip-flops behind it were never timed. The credits are now a packed array (88 clock gates to 80). The four endpoints left are the first stages of the reset synchronisers, which ``set_max_delay`` bounds and sign-off counts as constrained.

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 143.09:194.53
      v -> v 139.27:190.68
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 136.38:187.79

With the credits timed, ``det_tready`` to ``level_done`` failed by 42.8 ps: the placer had put ``level_done`` 486 um from the ``det_tready`` pin, beside ``stripe_dist``, which reads it. Only ``freed`` is now registered from ``det_tready``, and the level and detection reports are decoded after it from the kind of the record that left. Their cycle timing is unchanged, and the bench's schedule run still passes.

Figures
-------

Setup is read at SS with estimated placement parasitics, ideal clocks and ``scan_en`` held at 0 (``make top-paths``). A slack of 0.0 ps in the first rows belongs to scan lockup latches, which borrow. The worst flip-flop endpoints there had +5.6 and +3.8 ps. The unconstrained endpoints are those of the flow's own check (``place_checks``).

==========================================  ================  =============  ========  ========  ======  ============
Point                                       Chain lengths     Unconstrained  WNS (ps)  TNS (ps)  SLVT    GP overflow
==========================================  ================  =============  ========  ========  ======  ============
2026-12-20-top-place, 16 scan ports         4,317 to 6,476    148            0.0       0         1.5%    2.19%
33 scan ports, merger takes slice fields    2,274 to 2,276    68             0.0       0         2.5%    5.29%
Slice chains joined in the RTL              2,274 to 2,276    68             0.0       0         1.8%    23.59%
Credits as registers                        2,274 to 2,276    4              -42.8     -42.8     0.5%    30.41%
Reports decoded after freed (this run)      2,274 to 2,277    4              -8.7      -12.7     1.8%    32.47%
==========================================  ================  =============  ========  ========  ======  ============

Worst paths of this run::

    slack_ps  startpoint                                   endpoint
    -8.7      u_det_merge/queue_count[1][6]$_SDFF_PN0_/QN  u_det_merge/merge_data[34]$_SDFFCE_PP0P_/D
    -3.4      u_det_merge/queue_count[1][6]$_SDFF_PN0_/QN  u_det_merge/merge_data[18]$_SDFFCE_PP0P_/D
    -0.6      u_det_merge/queue_count[1][6]$_SDFF_PN0_/QN  u_det_merge/merge_data[29]$_SDFFCE_PP0P_/D
    1.5       u_det_merge/queue_data[1][136]$_DFFE_PP_/QN  scan_lockup_12_0/D
    1.7       pix_tvalid                                   u_pix_in/route_word[6]$_SDFFE_PN0P_/D

Report lines::

    scan: chain 0 has 2275 flip-flops, 116 of them in the top, through 1 slice chains
    scan: chain 32 has 269 ring flip-flops
    [INFO GPL-0042] Number of overflowed tiles: 390819 (32.47%)
    place_repair: RVT 14683 LVT 2205 SLVT 301 of 17189 cells, SLVT share 1.8%
    place_checks: 4 unconstrained endpoints, 0 open supply pins, 0 illegal macros
    check_floorplan: PASS
    scan-sim: PASS pde_top: 33 chains, 73068 flip-flops, 578 s
    SIGNOFF PARTIAL pde_top (not signed off): 5 passed; not run: design, bench, ...

Synthesis gave 15,817 cells, 3,988 flip-flops and 80 clock gates. Placement ends with 17,189 cells and 2,713 um2 of standard cells. Synthesis took 1.1 minutes, the floorplan 1.0 and placement 20.4 (global placement 10.4, repair 1.9, detailed placement 7.6).

The picture ``2026-12-21-top-place-33-chains.png`` is drawn by ``flow/scripts/layout_image.tcl`` from the placed database. The densest group of cells, in the middle of the strip below the north pins, is ``cfg_regs`` (5,445 cells) and ``ring_node``. ``det_merge`` spreads over the whole strip, from its queues at the slices' ports to its output register at the east edge.

Open
----

* The three failing endpoints are the merge register, reached in one cycle from the queue fill counters through the round-robin grant and the eight-way record select, which span the strip. The miss is inside the trial bar of 5% of the period (-47 ps) and moved between +13 and -9 ps over these runs. A registered flag of each queue's fill, which keeps the cycle timing, would take one gate level off the grant.
* The overflow of global placement rose from 5.3% to 32.5% of the tiles when the RTL joined the slice chains to the ports. Placement now sees 64 nets from the middle of the north edge to the slices' scan pins, and its estimate spreads each of them over a bounding box that lies mostly over the upper slices, where the top has only M7. Only global routing can tell how much of this is real, and it has not been run.
* Not checked: global routing, the clock tree, hold, and the top with the newer slice abstracts.
