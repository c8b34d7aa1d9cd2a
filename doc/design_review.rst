Design review
=============

The plan's review before any design work read only the requirements and the plan. Each finding below is a failing case worked through the plan, with the fix that the plan took and the test or run that covers it. A second set of cases (R1 to R6) came later from a reading of the plan and the requirements alone, R7 from a unit bench, R8 from the top's first layout, and R9 to R12, the RTL changes after the freeze, from the top's later runs. The bench runs are the ``+test=`` runs of the top-level testbench (``tb/pde_top_tb.sv``); unit benches are under ``tests/unit/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Line-buffer credits ran ahead of the free slots. Four credits came back for word 0 of four rows, and the next rows' words overwrote pixels that the vertical gradient still needed.
     - serious
     - Credits in fill order: a credit means that the slot which the next input word overwrites is free.
     - Unit bench ``line_buf`` and ``front_end`` with the input at full rate and an assertion against overwriting a live word; bench runs at full rate compared with the model.
   * - DR2
     - Sharing h_i across the lanes cost one pass an i-row, so 12 selected values took 11 passes and about 420 cycles a block.
     - serious
     - Each lane takes its own h_i and h_j, so a window takes ceil(P / LANES) passes.
     - Unit benches ``pair_gen`` and ``bank_arb`` on random masks, asserting the pass count and printing cycles a window.
   * - DR3
     - The workload counted only windows that survive all rows, while stage 2 runs on every window still alive when a block is scored.
     - serious
     - The workload is taken per block (a quarter of the block's windows alive), measured as ``alive_pct``, with drops spread over the rows.
     - Bench run ``workload`` (``FIGURE block_cycles``, ``pairs_per_block``, ``alive_pct`` and ``alive_windows``, about 19 windows alive a block as on a full frame).
   * - DR4
     - Processing every received block column gave 90,548 blocks a frame, which is 29.3 frames a second at 400 cycles a block.
     - serious
     - Only the block columns and rows that owned windows use are scored: 88,244 blocks, so 401 cycles a block are enough.
     - ``python3 model/pde_model.py --pyramid``; bench run ``workload`` (``block_cycles`` at most 400).
   * - DR5
     - Four 33-bit stage-1 entries did not fit a 128-bit score word.
     - minor
     - A 31-bit score and the alive flag in each 32-bit entry.
     - Unit bench ``win_score`` with a dropped and a live window in one word; bench run ``workload``.
   * - DR6
     - The toggle handshake between the ring node and the registers replayed or invented a write when one domain was reset alone.
     - serious
     - Four-phase level handshake, with each domain's synchronised reset also seen by the other, whose half returns to idle.
     - Unit bench ``ring_cfg``; bench run ``ring_reset`` (after one and after two writes) and ``core_reset``.
   * - DR7
     - A slice with an empty stripe got no beat, never ended the level, and the merger waited for ever.
     - serious
     - Every slice gets a level header, and a slice that owns no window ends the level at once.
     - Bench run ``pyramid`` (all 25 widths, 25 end-of-level records a frame); unit bench ``stripe_dist``.
   * - DR8
     - A slice's clock gate closed while the slice still held a record, which the merger then took again every cycle.
     - serious
     - ``busy`` covers every valid input word and every undelivered record.
     - Bench run ``backpressure`` (``det_tready`` low until 2,000 cycles after every ``busy`` fell).
   * - DR9
     - A core reset in the middle of a weight load made the rest of the load land from address 0.
     - serious
     - Each load opens with a load header, and after a core reset the stream is dropped up to a frame or load header.
     - Bench run ``core_reset`` (reset at beat 1,000 of a stage-2 load, then a full load and a frame).
   * - DR10
     - Each reset acted two or three cycles late at its port, and a ring byte in the first cycle after the ring reset ended was lost.
     - serious
     - The ring input is delayed by as many stages as the ring reset synchroniser. The port handshakes are cleared by the synchronised reset (see R2, which replaced the gating by the raw reset).
     - Bench runs ``core_reset`` and ``ring_reset`` (no handshake while in reset; a ring packet in each of the first four cycles after release).
   * - DR11
     - SRAM hold repair at five buffers for each of about 1,380 macro inputs would be 13% of the cell area.
     - serious
     - SRAM clock pins early on the register tree, one shared load register for the weight-bank write data, hold delay ahead of a fan-out.
     - Hold-buffer area script (``scripts/metrics/cells.py``) after the slice's tree and the hold repair at both corners: 1.4% of cell area after the tree (``2026-12-21-slice-cts``), 1.91% on the routed slice of run 9 and 1.45% on slice run 10, the first routed with no violation (1,787 BUFx2 and 91 HB4xp67, ``make metrics-slice``, ``2026-12-21-slice-run10``); the routed top's own hold buffers were 3.95% of its cell area in top run 1, 4.41% in top run 2 and 3.05% in top runs 4 and 5, with slice runs 13 and 14 at 1.43% (``make metrics-top``, ``make metrics-slice``, ``2026-12-22-slice-run13-top-run4``, ``2026-12-23-slice-run14-top-run5``).
   * - DR12
     - An IR split of 0.5% slice and 1.5% top could not hold at about 2.2 W/mm2 with 50 um bumps.
     - serious
     - 0.4% slice and 1.6% top, with M8 and M9 wide and dense and each bump a 20 um pad fed at several points.
     - ``signoff ir`` on the routed slice and on the top with a power grid and bump sources. The slice's passed on run 9 and on run 10 against 0.4%, with its supplies ideal at its M6 pin shapes: 0.28% on VDD and on VSS at 115.8 mW over the bench's load window (``2026-12-21-slice-run10``). The top's ran on top run 1 with its 816 VSS and 972 VDD bump points as sources and missed: 2.73% on VSS and 2.43% on VDD against 1.6% (``2026-12-21-top-signoff``), so the split did not hold. With M8 and M9 straps of 1.5 um at a 5 um pitch and the 1,632 VSS and 1,944 VDD feed points written from that grid, top run 2 reads 1.56% on VDD (passes) and 1.72% on VSS (misses 1.6%) (``signoff run --only ir``, ``2026-12-21-top-run2``). With the bump array's new phase (1,820 VSS and 1,944 VDD points), top run 4's full sign-off read VSS 1.73% at ``u_slice0`` and passed VDD, and top run 5 read the same with each slice at the 115.8 mW of its own run, so the split still misses on VSS (``2026-12-22-slice-run13-top-run4``, ``2026-12-23-slice-run14-top-run5``).
   * - DR13
     - A lane's h_i x h_j x w2 in one cycle is about 1.3 ns at SS, and the 28% SLVT cap forbids closing it by upsizing.
     - serious
     - Lanes of three register stages, scaling in two.
     - Placed timing of ``pde_slice`` at SS with derates: WNS within 5% of the period at SLVT of at most 28%.
   * - DR14
     - The slice's units imply 30,000 to 39,000 cells, so a 175 x 160 um slice misses 54% utilisation.
     - serious
     - The first synthesis sets ``LANES`` and the outline, which is frozen with the RTL.
     - First-synthesis cell count by unit and the floorplan check of utilisation.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the top's registers balanced to trunk, gate and slice latency (about 520 ps), a register launching ``det_tdata`` leaves less than the 470 ps output delay allows, if the delay counts from the clock port.
     - serious
     - The port delays count from the mean clock arrival at the port registers, as sign-off times them. The neighbours' clocks must have that latency, which the integration notes state as a constraint.
     - Sign-off ``timing`` (port budgets against the mean arrival, port-register skew) at both levels.
   * - R2
     - Gating ``pix_tready``, ``det_tvalid`` and ``ring_out_valid`` with the raw asynchronous reset can change them inside the neighbours' setup window, so a neighbour that was not reset can go metastable.
     - serious
     - No raw-reset gating. The registered ready and valid outputs are cleared in the first cycle of the synchronised reset, and the logic behind them is reset one cycle later.
     - Bench runs ``core_reset`` and ``ring_reset`` (no handshake while in reset); sign-off ``crossings`` (the raw reset reaches only synchronisers).
   * - R3
     - The next level's header could reach the slices while they still scored the last block row of the previous level, so its detections got the new stripe offset.
     - serious
     - A level header is sent only after every slice has ended the previous level and its records have left the merger.
     - Bench run ``thresholds`` (detections in a level's last window row, the next header right behind).
   * - R4
     - A response from the engine could collide with a foreign packet that arrives while the response is sent, and the ring has no flow control.
     - serious
     - An eight-byte queue holds foreign bytes while a response is sent. A response starts only between foreign packets.
     - Unit bench ``ring_node``; bench run ``ring`` (a foreign packet right after a read request).
   * - R5
     - A core reset shorter than a ring cycle is missed by the ring half, and the core half repeats a write whose request is still raised.
     - serious
     - After a core reset, the core half answers a raised request with status 1 without acting and acts again only after it has seen the request fall.
     - Unit bench ``ring_cfg``; bench run ``core_reset`` (a 10-cycle reset pulse during a write).
   * - R6
     - Thresholds written during a frame took effect at once, so early and late rows of open windows were judged by different sets.
     - serious
     - Shadow registers, copied to the slices at the next frame header after a ``COMMIT`` write.
     - Bench run ``thresholds``.
   * - R7
     - The core half took its view of a ring reset from the ``ring_rst_n`` pin. A pulse between two ``ring_clk`` edges reached the core's synchroniser but not the ring node, so the core half waited for the raised request to fall while the ring half, never reset, waited for an acknowledge. No register access was answered until the next ring reset. A ``core_rst_n`` pulse between two core edges likewise made the ring answer status 1 for a core that was never reset.
     - serious
     - Each half takes the other domain's synchronised reset, never its pin, so a pulse that its own domain does not sample reaches neither half.
     - Unit benches ``ring_cfg`` (ring pulses between two ring edges and core pulses between two core edges, each swept over a write, and one-cycle ring resets with the cut request reaching the core two cycles late) and ``ring_node`` (both pulses at each cycle of a request).
   * - R8
     - On the routed top (flow of ``cbc4421``), setup missed by up to 59.9 ps at SS from ``pix_tvalid`` to the enables of ``pix_in``'s clock gates. The decode of ``pix_tuser`` lay ahead of ``pix_in``'s port register, and the distributor's take went back to the enables of ``pix_in``'s skid register in the same cycle, so no placement could keep ``pix_in`` at its west-edge pins and beside the distributor in the middle of the strip.
     - serious
     - The port register takes the pins unchanged, with the registered ``pix_tready`` as its enable, and the beat is decoded after it. ``stripe_dist`` takes beats into a three-entry queue, bypassed while empty, whose ready and header release come from its own registers. The input path keeps its five register stages (design plan, Sizes and margins).
     - Unit bench ``stripe_dist`` (no beat taken behind a header, no beat into a full queue, port pins and the distributor's beat inputs shaken inside a cycle without moving a handshake signal) and ``pde_top_stub`` (every word written four cycles after the port took it); bench run ``schedule`` (level cycle counts unchanged). The top's timing after this change is not yet measured.
   * - R9
     - Top run 2's sign-off missed setup by 160.7 ps at SS from ``stripe_dist``'s mid-strip register to ``u_slice7``'s inputs: one copy of the register's shared fields (word, kind, last) fed all eight slices, from the middle of the strip to both ends of it.
     - serious
     - The shared fields stand once in each half of the strip (module ``strip_stage``, kept by synthesis): the west copy feeds slices 0, 1, 4 and 5, the east copy slices 2, 3, 6 and 7. The register stages and cycle counts are unchanged (``4895929``).
     - Unit bench ``stripe_dist`` (each slice's word checked against its half's copy; it fails with slice 7 left out of the east copy's mask); the top bench, the slice bench and the top's coverage.
   * - R10
     - Top run 3's placement (``a212765``'s parent, ``det_merge`` ungated) missed setup by 98 ps from ``det_tready`` (470 ps of input delay) to the enables of ``det_merge``'s east queue: a merged record that left at once was not written into the queue, so each slot's write enable waited for ``det_tready``.
     - serious
     - Every merged record is written into the queue's free slot, also one that goes straight out, so the slot enables come from registers only (``a212765``).
     - Assertion in ``det_merge`` that a written slot is free (seen to fail with one credit too many); the top bench's eleven runs.
   * - R11
     - Top run 5's sign-off missed setup by 34.3 ps at SS on 5 endpoints from ``det_merge``'s ``queue_count`` to ``merge_data``. The path decoded each count, chose between the two round-robin candidate sets, formed the one-hot grant and fanned it out into the 58-bit record multiplexer. ``det_merge`` also had no clock gates since top run 2 (``CLOCK_GATE_UNGATED``), because the enables of its slice data, merge and output registers followed ``slice_valid``, the grant or ``det_tready`` in the same cycle.
     - serious
     - A register beside each queue count holds its non-empty flag (``head_valid``). Both round-robin picks are made from it side by side with a seven-bit mask, and the choice between them comes last. The merge register is enabled by ``merge_open``, a register that is set while a queue holds or takes a record or a slice has ended, and the slice data registers by the registered ``slice_ready``. Every gated bank then has an enable from registers, except ``out_record`` beside the ``det_*`` ports. Ports and cycle counts are unchanged. In a synthesis of ``det_merge`` alone, the path takes 563 ps at SS instead of 669 ps (10 cells instead of 14), and 1,596 of its 1,741 flip-flops are gated with ``out_record`` left ungated. The top's timing after this change is not yet measured.
     - Assertions in ``det_merge`` that each flag matches its count and that every load finds ``merge_open`` set (seen to fail with the flag taken from the old count and with ``merge_open`` blind to arriving records); unit bench ``det_merge`` with every slice offering at once after a reset, whose detections must come in turn from slice 0 (it fails with the mask reset to all ones); the top bench's eleven runs.
   * - R12
     - With register arrays mapped element by element, sign-off's rtl check paired every register of the top but one: ``ring_node``'s ``answer_cmd[7]`` has no reset and only ever loads 1, so synthesis ties it to 1 and the check finds no partner for it.
     - minor
     - ``answer_cmd`` holds the seven low bits of the command, and the answer's command byte sets bit 7 itself. The ring's bytes are unchanged, since no answer is sent before a command has been accepted.
     - Unit benches ``ring_node`` and ``ring_cfg``; the top bench's ``ring`` and ``ring_reset`` runs; sign-off's rtl check on the next top synthesis.

Clock budget review
-------------------

The clock budget of the plan (Clock budget) was worked through by a reviewer who had no part in it and read only the requirements and that section. Each finding below is a case taken through the budget, with the plan's answer and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The east output register sits at the slices' mean arrival (about 532 ps at SS). Against the port's ideal clock, 470 ps of output delay would leave it no time.
     - serious
     - Port budgets count from the port registers' mean arrival (``at_mean_arrival``), as sign-off's port skew rule does. The plan now says so.
     - Sign-off's slack and clocks checks on the next routed top.
   * - C2
     - The plan did not say whether 595 ps and 100 ps are read with the 5% derate. Derated, 575 ps becomes 604 ps.
     - serious
     - The targets and all figures are late arrivals with the SDC's derates, which the metric scripts read. The plan now says so, and the measured figures already include them.
     - ``make metrics-slice`` and ``make metrics-top``.
   * - C3
     - The 20 ps margin was said to cover the difference between the tree stage's estimate and extraction, which is 21 to 27% of the tree.
     - serious
     - The estimate is higher than extraction (51 ohm/um on clock wires), so extraction lowers the latency. The text now gives run 14's 15 to 21% in that direction, and the margin is for the ECO alone.
     - ``make metrics-slice`` on routed slice run 15.
   * - C4
     - Balancing each tap's mean does not bound the top's registers, which spread over 195 ps in top run 5.
     - serious
     - The budget gives the top's registers a range (510 to 555 ps at SS). Gate copies are split to 30 um so that no top register sits below a tree of its own gate. The spread is measured.
     - ``make metrics-top`` on the next routed top.
   * - C5
     - The taps are sized from the slice's timing view. A stale view moves every top register against the slices.
     - serious
     - The plan names the routed slice's view as the one to size against. The flow still sizes the taps at the top's tree stage from the slice's tree-stage view, so this stays open.
     - ``make metrics-top`` on the next routed top with the routed slice's views; open.
   * - C6
     - The FF column scales the SS column by 0.76, but wire delay does not shrink at FF.
     - serious
     - The FF column takes the 0.76 to 0.77 that top run 5 measured at the pins, wires included. The plan now says so.
     - ``make metrics-top`` at FF on the next routed top.
   * - C7
     - Stream paths between the top's strip registers and slice registers see up to 42.5 ps of skew, which the budget does not count.
     - minor
     - Timing repair and the hold-buffer share cover these paths. Both are measured at each run.
     - Sign-off's slack check; ``make metrics-top`` (hold buffers).
   * - C8
     - A slice clock gate's enable comes from a top register about 280 ps later than the gate's clock.
     - minor
     - The enable path keeps about 610 ps, which the top's timing covers.
     - Sign-off's slack check on the next routed top.
   * - C9
     - Scaled like the latest sink, the SRAM pins would land near 191 ps, under the 200 ps floor.
     - minor
     - Slice run 15's tree stage reads 243.7 ps for its earliest sink (an SRAM), which scales to about 206 ps routed.
     - ``make metrics-slice`` on routed slice run 15.
   * - C10
     - The 290 to 310 ps window is not derived, and removing the jogs alone may bring the pins below it.
     - minor
     - The window is centred on the flow's own estimate of the trunk without jogs, 300 ps at the next top's tree stage. The eight pins lie within a few ps by symmetry, so none is padded.
     - Top run 6, with the trunk at the layer's own width, routed its pins to 408 to 455 ps (``runs/2026-12-23-clock-budget.rst``); the window is derived again in C17.
   * - C11
     - The section covers no reset, ring clock or shift clocking.
     - minor
     - These are in the plan's Clocks and resets section after the budget, which the review was not given.
     - Review of the plan text.
   * - C12
     - The west input's hold depends on a minimum input delay that the section does not give.
     - minor
     - The constraints give it, and the flow repairs hold at FF.
     - Sign-off's slack check at FF.
   * - C13
     - Stage delays, lengths and sums disagreed between the text and the table, and the slice's joining level was named but not removed.
     - minor
     - The figures are corrected, and the plan says that the joining level stays, since the tree builder adds it.
     - Review of the plan text.
   * - C14
     - A pin 5 ps outside its window still meets insertion and skew, so only the window check shows it.
     - note
     - ``make metrics-top`` fails on any instance outside the window.
     - ``make metrics-top``.
   * - C15
     - Inside a slice the SRAM pins lead the gated flip-flops by up to 65 ps, which the arbiter-to-bank path pays.
     - note
     - Covered by the slice's timing repair.
     - Sign-off's slack check on routed slice run 15.
   * - C16
     - SLVT clock cells add leakage and SLVT cells, which the budget does not count.
     - note
     - Both are measured: slice run 15's tree stage reads an SLVT share of 2.04% against 28%.
     - ``make metrics-slice``, ``make metrics-top``, ``make metrics-power``.
   * - C17
     - The 290 to 310 ps window cannot hold a pin whose early and late arrivals differ by the derates' 10%, about 30 ps at 300 ps, so every pin fails it whatever the trunk does.
     - major
     - The window is derived again from the insertion limit and the derates: 270 to 310 ps at SS and 205 to 240 ps at FF, with the early arrival judged against the lower edge and the late one against the upper edge.
     - ``make metrics-top``; on top run 8 and slice run 16 before their ECOs the early arrivals lie inside and the late ones 10 to 24 ps over (``runs/2026-12-24-slice-run16-top-run8.rst``); open.

Mutant survivors
----------------

The slice's mutant check drew seven mutants that the first nine bench runs did not catch. Six of them change what the ports show, and the bench run ``schedule`` or the unit bench ``slice_ports`` now catches each one. The seventh changes no output. ``slice_ports`` drives a single slice at its ports only, so sign-off can also run it as an extra bench of ``pde_slice``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome and test
   * - 17
     - ``slice_ctrl``: bit 4 of ``current_column`` reads 0 where the next block's column is formed.
     - From column 16 on the prefetch predicts the wrong block, so stage 1 runs on every valid window of the next block instead of the live ones. Only the time changes. Caught by ``slice_ports`` (34 and 29 block columns).
   * - 20
     - ``slice_ctrl``: bit 0 of ``block_columns`` reads 0 in the same compare.
     - With an odd number of block columns, the last block of each row is mispredicted. Caught by ``schedule`` (five block columns) and ``slice_ports``.
   * - 21
     - ``slice_ctrl``: ``prefetch_done`` rises one cycle early.
     - The last alive flag lands in that same cycle, so a block that waits for its prefetch ends one cycle sooner and nothing else changes. Caught by ``schedule`` and ``slice_ports``.
   * - 26
     - ``slice_ctrl``: bit 7 of the stage-2 score word is stuck at 1.
     - Words 0 to 127 move up by 128, so window (r, c) with c of 28 or more shares a word with window (r + 9, c - 28), which overwrites its running score. That needs 29 window columns in one slice and ten window rows (W of 897 or more and H of 100 or more). Caught by ``slice_ports``, where windows (0, 28) and (0, 29) then report wrong scores.
   * - 95
     - ``slice_ctrl``: ``lane_wait`` steps by two, so stage 2 opens one cycle earlier.
     - Stage-2 operands still reach the lanes after the last stage-1 chunk, so only the block time changes. Caught by ``schedule`` and ``slice_ports``.
   * - 100
     - ``block_stats``: the multiplier's byte register takes ``factor_a[7:0]`` in every cycle outside SUM and NEWTON cycle 0, not only in NEWTON cycle 1.
     - Equivalent. ``factor_a`` holds its value through a Newton step, so cycles 2 to 5 load again what cycle 1 loaded. In the other states no product is used, because the sum of squares takes a product only three cycles after a SUM load and a Newton step takes only the product of its own cycle 0 and 1 loads. No output changes under any input.
   * - 108
     - ``slice_ctrl``: ``next_column`` is never loaded.
     - Every block outside column 0 is mispredicted. Caught by ``schedule`` and ``slice_ports``.

Mutants 17, 20, 21, 95 and 108 move only the cycles in which records leave and credits return. ``schedule`` and ``slice_ports`` therefore compare the cycles of each level, from its header or the end of the previous level to its end-of-level record, with the counts that the RTL gives at 12 lanes. The counts are kept in ``tb/bench_cases.py`` and ``tests/unit/gen_slice_cases.py``, and a change of the slice's block schedule must update them together with the RTL.

The top's mutant check on the RTL of ``3b5e69f``, before the mid-strip register was split, caught 18 of the 30 mutants drawn over all modules and 16 of the 20 drawn in control logic. Most survivors lie in slices other than ``u_slice0``, and no bench run had given slice 7 a window. The bench run ``slices`` was added for them. Its first frame is 256 pixels wide, so slice 7 owns three window columns, and every slice reports detections. Its stage-1 weights are small enough that T2 lies above every stage-1 sum, so a slice that compares a stage-1 sum with T2 drops every window. Its second frame holds ``det_tready`` low from the last row, and slice 4's last window is its third detection, so that record waits at the slice's port while the slice ends the level. Run on the check's own mutated netlist in every bench run, the bench with ``slices`` catches 21 of the 30 and 17 of the 20. Eight of the nine left over all modules change no output, so no test can bring this draw above 22 of 30 against sign-off's bar of 26.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome and test
   * - 0
     - ``pair_gen`` of ``u_slice0``: bit 3 of ``sequence_length`` reads 1 where lane 8 is flagged for row segment 4.
     - Equivalent. The flag changes only where a pass starts in a row of at most four pairs. At most ten pairs are then left, and lane 8 holds one of them only where row segment 4 starts beyond it, so the flag changes only on lanes without a pair.
   * - 3
     - ``line_buf`` of ``u_slice7``: a read of macro 1 that an input word displaces is dropped instead of repeated.
     - The cell takes the bytes of the macro's previous read. Caught by ``slices`` (slice 7's window at x 224 of level 21 reports a wrong score).
   * - 5
     - ``bank_arb`` of ``u_slice5``: bit 0 of one bank's row map reads 1.
     - Equivalent. The word rows of a pass never fall with the lane, and the pass's first row is read in its first cycle with every bank enabled, so row 0 is never the row of a later cycle.
   * - 10
     - ``win_score`` of ``u_slice1``: the stage-1 score macro is enabled in every cycle.
     - Equivalent. Write enable and address are unchanged, and the read data is used only in the cycle after a read that the original also makes.
   * - 13
     - ``pix_in``: bit 2 of the word count reads 0 while no level is open.
     - Equivalent. The count is 0 whenever no level is open, since reset and the end of a level clear it.
   * - 16
     - ``grad_bin`` of ``u_slice7``: one lane folds with gy > 1 in place of gy > 0.
     - A pixel with gy = 1 and gx < 0 falls into the mirrored bin. Caught by ``slices`` (slice 7's window at x 224 of level 21 reports a wrong score).
   * - 22
     - ``mac_array`` of ``u_slice6``: stage-1 weight macro 0 is enabled in every cycle.
     - Equivalent, as mutant 10. The read data is registered only in the two cycles after a window's reads.
   * - 23
     - ``line_buf`` of ``u_slice5``: ``word_small`` loads in every cycle except READ_SETUP instead of in READ_SETUP alone.
     - Equivalent. ``next_column`` does not change from the cycle before READ_SETUP to the end of the cell's reads, so the register holds the same word whenever it is read.
   * - 24
     - ``slice_ctrl`` of ``u_slice0``: bit 5 of ``current_column`` reads 0 where the next block's column is formed.
     - From block column 32 on, the prefetch predicts the wrong block, and stage 1 runs on every valid window of the next block. Only the time changes, and only in a level at least 897 pixels wide. Not caught. In a trial level of 897 x 64 with every window dropped at row 3, each of the two mispredicted blocks of a row lies in at most two windows, and the level took 29,068 cycles with and without the mutant. At 897 x 124 the mutant adds 116 cycles to 99,734, but that level alone takes 9.4 s of the 40 s that all runs may take, so the mutant stays a survivor.
   * - 25
     - ``slice_ctrl`` of ``u_slice1``: ``load_remaining`` never counts down.
     - Equivalent. ``pix_in`` counts the load's words, so a slice gets exactly the header's length of data words, and the count matters only after the last of them, until the next load header sets it again.
   * - 27
     - ``slice_ctrl`` of ``u_slice5``: bit 3 of ``load_remaining`` reads 1 except at a load header.
     - Equivalent, as mutant 25. The count can't reach 0 before the load's last word.
   * - 29
     - ``slice_ctrl`` of ``u_slice4``: the end-of-level request no longer waits for the record register to empty.
     - The end-of-level record overwrites a detection that waits at the port. Caught by ``slices`` (level 10, the detection at x 116 is missing).
   * - 91
     - ``pair_gen`` of ``u_slice6``: ``reach[4]`` no longer compares the row length.
     - Equivalent, as mutant 0. It moves the next pass's start only for a pass that starts in a row of at most four pairs, which is the window's last pass.
   * - 99
     - ``mac_array`` of ``u_slice7``: the window sum accumulates in every cycle.
     - Equivalent. Outside the tokens every lane's operands are zero, so the tree adds zero, and each window starts again at its first token.
   * - 102
     - ``slice_ctrl`` of ``u_slice6``: the address compare of T1[7] is inverted.
     - T1[7] takes every other threshold write and ends as T2. In ``pyramid``, the only earlier run that gives slice 6 windows, T2 lay below T1[7], and none of the windows that were kept then became a detection. Caught by ``slices`` (slice 6 drops every window at row 7, and its six detections of level 21 are missing).
   * - 103
     - ``cell_hist`` of ``u_slice2``: ``phase`` resets to another value.
     - Equivalent. ``phase`` is read only in CELL_BUSY, which is reached only after a level start, and a level start sets it.
