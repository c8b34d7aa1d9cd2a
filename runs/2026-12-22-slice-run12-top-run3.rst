Slice run 12 and top run 3
==========================

Both levels were taken from an empty build folder (the machine had been replaced, so no earlier database was left) on the flow of ``63eb72d``: the merge of the top's third run's branch (``ba69ea5``: the tree stage's locks on clock gates and group buffers, ``det_merge`` ungated, the ECO's don't-use list and its rerouting of nets with a widening rule, the bump array's new phase, ``stripe_dist``'s mid-strip register in two halves (R9) and ``det_merge``'s queue written on every merge (R10)), the anchoring of the top's port registers for global placement (``b7606b5``), and the ECO's port buffer that drives an output port alone (``63eb72d``). The slice ran with 8 threads and the top beside it with 7 on the slice's views after its tree (``make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7``), so that the top did not wait for the slice's route. ``signoff help closing`` warns that a top balanced to a block's tree-stage views missed hold by 27 ps on the routed block's views; the top's sign-off reads the routed slice's views.

Slice run 12
------------

=========================  ===========  ============================================================
Stage                      Minutes      Result
=========================  ===========  ============================================================
synthesis                  2.2          as runs 10 and 11
floorplan                  0.6          52.61% starting utilisation
placement                  9.8
clock tree                 2.2          setup +5.4 ps, hold +9.8 ps after repair
global route               8.0          no overflow, 678,246 um, the same as runs 10 and 11
detailed route             76.6         second pass ended at the same 475 violations as run 10
ECO                        about 31     before: setup -14.3 ps, hold +4.0 ps, 104 slew, capacitance and fanout violations; 15 ports buffered, each output port on a net of its own; the router took the touched nets to 0 violations; after: setup -12.5 ps on one endpoint, hold +9.5 ps, 45 slew, capacitance and fanout violations
final                      4.4          GDS
=========================  ===========  ============================================================

Through the detailed route the run repeated runs 10 and 11 exactly (the same wire length and the same 475 violations), as the fixed thread count should give. The ECO's output-port buffers no longer drive the register's internal loads, and the worst setup path of run 11 (``word_data[46]`` to ``slice_ctrl``'s ``valid_columns``, -42.6 ps) is gone; the worst is now one ``bank_arb`` path at -12.5 ps.

.. image:: 2026-12-22-slice-run12.png

The picture is ``make slice-final-image`` of run 12.

``signoff run signoff/pde_slice.toml -j 6 --record`` on run 12 (38 minutes, beside the top's ECO) gave **SIGNOFF OPEN**: 23 checks passed, and the four open ones are rows of ``signoff/pending``:

==============  ======  ===========================================================================
Check           Result  What it found
==============  ======  ===========================================================================
slack           OPEN    setup -12.5 ps at SS on 1 of 19,077 endpoints (``u_bank_arb/data_nibble_hot[0][45]`` to ``lane_weight[10]``); hold +9.5 ps
electrical      OPEN    slew over 320 ps on 45 pins at SS, 38 at TT and 40 at FF, worst 359.1 ps, all on ``bank_arb``'s nets that the ECO routed again (run 11: 31 pins)
clocks          OPEN    clock slew 71.7 ps at TT on 2 of 8,635 clock pins, as in run 11
rtl             OPEN    2,552 of 8,132 registers and 282 of 1,400 macro inputs differ: the unpacked arrays' element names, as in runs 10 and 11
drc             PASS    88 of the 440 windows
mutants         PASS    93.3% of all and 95.0% of control mutants by the bench alone
others          PASS    lock, placement, size, structure, design, grid, crossings, lvs, parasitics, corners, equiv, coverage, exceptions, constrained, sdc, bench, routing, macros, power, ir, gatesim
==============  ======  ===========================================================================

The run wrote its 20 figures to ``runs/signoff.csv``. Next for the slice: a second ECO round on ``bank_arb``'s rerouted nets with a larger slew margin, for the slew pins and the last setup path.

The project's scripts on run 12: ``make scan-sim-slice`` shifted through all 4 chains (2,158 and 2,159 flip-flops, 8,635 in all); ``make metrics-slice`` read SLVT 0.60% of cells, hold buffers 1.43% of cell area, 52.61% starting and 54.69% routed utilisation, and the slice's own clock latency up to 332.4 ps with 88.9 ps of skew at SS (204.2 and 54.6 ps at FF).

Top run 3
---------

======================  =====  =====================================================================
Stage                   Min.   Result
======================  =====  =====================================================================
synthesis, floorplan    1.1
placement               8.5    68 port registers held beside their pins for global placement and freed for legalisation; setup +0.2 ps at SS, TNS 0
tree                    2.9    setup +2.1 ps, hold +9.6 ps after 681 hold buffers, TNS 0
global route            17.7   no overflow (6.27% of M2 to M7, 448,212 um); repair ended at -111.0 ps on one endpoint, ``u_pix_in``'s ``pix_tready`` register, after 180 hold buffers
detailed route          106.0  7,997, 1,224, 831, 40, 16, 10, 9, 9 and 0 violations; 403,566 um
ECO                     47.3   on the route's extraction before the repair: setup -52.4 ps (TNS -668.3 ps), hold -13.1 ps, 44 slew, capacitance and fanout violations; 6 ports buffered; 615 nets changed and 2,669 freed, 9 of them nets with a widening rule; the router went 6,575, 828 and then stopped with ``DRT-1231`` (a pin without an access point); the stage failed
======================  =====  =====================================================================

Holding the registers of ``det_tdata``, ``det_tvalid``, ``det_tlast`` and ``pix_tready`` beside their pins, and ``det_merge``'s east queue and output register beside ``det_tready``, through global placement, took the paths from ``det_tready`` (470 ps of input delay) from -156.3 ps at global route on run 3's first try to no miss. The one path left at global route is new: ``pix_tready``'s register held at the west-edge pin lies far from the logic in ``stripe_dist`` that decides it. The next run should leave ``pix_tready`` out of ``TOP_PORT_REGISTER_OUTPUTS``.

The detailed route took 106 minutes, against 41 in run 2: its four iterations on guide tiles each took 7.5 minutes on one thread for 10 to 16 violations, and the ninth, on stubborn tiles, cleared them.

The ECO stopped without a database. Its router stopped in its third iteration with ``DRT-1231`` at ``u_cfg_regs/thresholds\[3\]\[6\]$_SDFFCE_PN0P_/SI``, which the ECO is written to mend by taking the wires off that pin's net and routing again; but it looked the pin up with the backslashes taken out of the name, and the database names that instance with its brackets escaped, so the lookup found nothing and the stage ended with an error (``routed_eco: no pin ... to free``). A lookup on the top's placed database found the pin under the name as the router printed it and not under the plain one, and ``routed_eco.tcl`` now tries the printed name first. The top therefore has no routed database, GDS or sign-off from run 3; its last full sign-off is still that of top run 2. A new ECO takes about 50 minutes and the top's sign-off 77 more, which did not fit in what was left of the session.

Next: run the top's ECO again on run 3's route stage (the route stage's stamp holds, so ``make top-final SLICE_ABSTRACT_FROM=cts TOP_FLOW_THREADS=7`` starts at the ECO), then the picture, the routed slice's views (``make slice-abstract``) and the top's full sign-off with the machine to itself; take ``pix_tready`` out of the anchored registers in the run after.
