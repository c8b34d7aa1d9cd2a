Design plan
===========

Mandalay-PDE finds pedestrians in the image pyramid that the ISP's scaler streams as 8-bit luma, frame by frame and level by level. Eight identical stripe slices (``pde_slice``) extract gradient histograms and score every 24 x 64 window in two SVM stages, following the Sparse FIND method (G. Matsukawa et al., "A low power, VLSI object recognition processor using Sparse FIND feature for 60 fps HDTV resolution video", IEICE Electronics Express 14(15), 2017, sections 2 and 3). A shared top (``pde_top``) cuts each row into stripes, broadcasts weight loads, carries the configuration ring, gates the slice clocks and merges the detections into one stream. The engine is signed off in ASAP7 at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with hold also checked at FF.

The ports, stream formats and registers are given in the interface document. This plan gives the arithmetic that every output depends on, the units and their pipelines, the memories, the floorplan and the clocking.

Stripes
-------

A level of width W and height H is cut into eight stripes of S = 8 x ceil(W / 64) columns, so every stripe is a whole number of 8-pixel words. Slice k has the first column kS. It receives the columns kS to kS + S + 23 that lie inside the level, and scores only the windows whose left edge lies in kS to kS + S - 1. A window of 6 x 16 cells (24 x 64 pixels) therefore belongs to exactly one slice, and the 24-column overlap gives that slice all of its pixels.

Windows start on every cell, so window (r, c) has its top-left pixel at (4c, 4r). With R = floor(H / 4) cell rows, window rows run from 0 to R - 16. Slice k owns the window columns c with kS <= 4c < kS + S and 4c + 24 <= W. If it owns Nw of them and R >= 16, it scores the blocks of R - 1 block rows and Nw + 4 block columns. Otherwise it owns no window.

==============================  =========================
Figure                          Value
==============================  =========================
Widest stripe                   264 pixels, 33 words, 66 cells (W = 1920, S = 240)
Block columns used              64 (Nw = 60)
Open window rows a block row    15, each of at most 60 windows
Blocks of the busiest slice     88,244 a frame (25 levels)
==============================  =========================

The pyramid is the one that the scaler sends: level l has W = round(1920 x 2^(-l/6)) and H = round(1080 x 2^(-l/6)), for l = 0 to 24, so the smallest level is 120 x 68. At W = 339 and below, slice 7 owns no window. Such a slice receives the level header alone and ends the level at once.

Features
--------

Gradient and orientation
^^^^^^^^^^^^^^^^^^^^^^^^

Let p(x, y) be the pixel at local column x (x = 0 is the stripe's first column kS) and row y. A neighbour that lies outside the received columns or outside the level is replaced by the pixel itself: p(-1, y) is p(0, y), p(x + 1, y) is p(x, y) where kS + x + 1 >= W, p(x, -1) is p(x, 0), and p(x, H) is p(x, H - 1). The stripe's first column is treated like the frame's edge even where the neighbour exists in the frame. The reference model does the same, so a window that starts at a stripe's first column is scored from the replicated pixel.

    gx = p(x + 1, y) - p(x - 1, y)
    gy = p(x, y + 1) - p(x, y - 1)

The orientation is unsigned. If gy < 0, or gy = 0 and gx < 0, both are negated. Then ay = gy, ax = ``|gx|``, and the sector is the first that holds of

===========  ==========================  =================
Sector       Condition                   Angle from the x axis
===========  ==========================  =================
0            256 ay < 106 ax             below 22.5 degrees
1            ay < ax                     below 45 degrees
2            256 ay < 618 ax             below 67.5 degrees
3            otherwise                   67.5 to 90 degrees
===========  ==========================  =================

The bin is the sector where gx >= 0 and 7 - sector where gx < 0, so bins 0 to 7 cover 0 to 180 degrees in 22.5-degree steps. The constants 106/256 and 618/256 are tan(22.5) and tan(67.5) rounded to 8 fraction bits. The magnitude is ax + ay (0 to 510).

Cells and blocks
^^^^^^^^^^^^^^^^

Cell (i, j) covers local columns 4i to 4i + 3 and rows 4j to 4j + 3. Its histogram G[bin] is the sum of the magnitudes of its 16 pixels in that bin (at most 8,160, 13 bits, kept in 16-bit fields).

Block (i, j) is the 2 x 2 cells (i, j), (i + 1, j), (i, j + 1) and (i + 1, j + 1), numbered c = 0 to 3 in that order. Its 32 values are

    h[8c + bin] = min(255, G_c[bin] >> 4)

From them the block computes

* the sum T = h[0] + ... + h[31] (13 bits),
* the selection mask m[v] = 1 where 32 h[v] > T, which is h[v] above the block mean (k = 1),
* the sum of squares Q = h[0]^2 + ... + h[31]^2 (at most 2,080,800, 21 bits),
* the reciprocal of Q as a mantissa X and an exponent e.

Reciprocal
^^^^^^^^^^

For Q = 0, X = 0 and e = 0. Otherwise e = floor(log2 Q) (0 to 20) and the mantissa is m = floor(Q x 2^(15 - e)), which lies in 32,768 to 65,535 and stands for D = m / 2^16 in [0.5, 1). Two Newton steps from a linear first guess give X, which stands for 1 / D in Q2.15:

    X0 = 92521 - ((m x 61681) >> 16)
    X1 = (X0 x (65536 - ((m x X0) >> 16))) >> 15
    X  = (X1 x (65536 - ((m x X1) >> 16))) >> 15

92521 and 61681 are 48/17 and 32/17 in Q.15. The first guess is within 1/17 of 1 / D, and two steps bring the error to about 2^-16. All values are unsigned and all shifts truncate. Then 1 / Q = X x 2^-(e + 16).

Scoring
-------

Windows and block positions
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Window (r, c) holds the 75 blocks (r + a, c + d) for a = 0 to 14 and d = 0 to 4. Block (r + a, c + d) has the block position b = 5a + d in the window, and a is its window block row. Blocks are scored in raster order: block rows from the top, blocks from the left. For each block, every live window that contains it is scored in stage 1, the stage-1 drop is applied, and then every window that is still alive is scored in stage 2.

Stage 1
^^^^^^^

The stage-1 weights w1[b][v] are signed 8-bit numbers. For block B at position b of window W:

    s1[W] = s1[W] + sum over v of h[v] x w1[b][v]

s1 starts at 0 at the window's first block (b = 0). After the block with d = 4, the last block of the window's block row a, the window is dropped for the rest of its level if s1[W] < T1[a], both taken as signed numbers. ``|s1|`` stays below 2^27, and it is kept in 31 bits.

Stage 2
^^^^^^^

The pairs are (i, j) with 0 <= i < j <= 31, numbered

    p = i (63 - i) / 2 + j - i - 1        (0 to 495)

The selected pairs are those with m[i] = m[j] = 1. A block with n selected values has n(n - 1)/2 of them. The stage-2 weights w2[b][p] are signed 4-bit numbers. For a window W that is alive after the stage-1 drop of block B:

    S2 = sum over selected pairs of h[i] x h[j] x w2[b][p]
    s2[W] = s2[W] + ((S2 x X) >>> (e + 4))

where >>> is an arithmetic shift to the right, which rounds toward minus infinity. The term is S2 / Q in Q.12 (S2 x 2^12 / Q). s2 starts at 0 at the window's first block and is kept in 32 bits. ``|S2 / Q|`` is at most 8 x 31 / 2 = 124, so s2 stays within 2^26 over 75 blocks.

Decision
^^^^^^^^

A window that is still alive after its last block (b = 74), including the stage-1 drop against T1[14], is a detection when s2[W] >= T2. Its record carries x = 4c, y = 4r and the score s2[W]. A slice's detections come out in the order in which windows finish, which is raster order.

Thresholds T1[0] to T1[14] and T2 are signed 32-bit values from the configuration registers and change only at a frame boundary.

Memories
--------

Every slice has 17 macros, 136 in all. The read data of every macro arrives one cycle after the address, and is undefined in a cycle after one in which the macro was not enabled, so every read is registered where it is used.

===================  =====================  ======  ================================================
Group                Macro                  Count   Contents
===================  =====================  ======  ================================================
Line buffer          ``fakeram7_128x64``    3       Pixel rows y with y mod 3 = macro number, two rows a macro, and the previous cell row
Stage-1 weights      ``fakeram_256x64``     2       w1[b][0..15] in macro 0 and w1[b][16..31] in macro 1
Stage-2 weights      ``fakeram_256x64``     10      w2[b][p] for p mod 10 = bank
Running scores       ``fakeram_256x128``    2       Stage 1 (31-bit score and alive flag) and stage 2, 4 entries of 32 bits a word
===================  =====================  ======  ================================================

Stage-1 weights. Word 2b + h of macro g holds w1[b][16g + 8h + k] in byte k (bits 8k + 7 to 8k), h = 0 or 1. Two reads, one from each macro, give 16 weights a cycle. 150 of 256 words are used.

Stage-2 weights. Weight (b, p) lies in bank p mod 10 at index 50b + p div 10, in word index div 16, nibble index mod 16 (bits 4k + 3 to 4k for nibble k). Each bank holds 75 x 50 = 3,750 weights in 235 words.

Running scores. The window slot of window (r, c) is 60 (r mod 15) + c_local, where c_local counts the slice's own window columns from 0, so the 15 open window rows of at most 60 windows use 900 of 1,024 entries. Entry e lies in word e div 4 at bits 32 (e mod 4) + 31 to 32 (e mod 4). A stage-1 entry holds the score in bits 30:0 and the alive flag in bit 31. A slot is reused when its window row is 15 rows older, after that window has finished.

Line buffer. Pixel row y lies in macro y mod 3, in its half (y div 3) mod 2, at word address 33 x half + word. Words 66 to 98 of macros 0 and 1 hold the previous cell row as the block values h of each cell, one word a cell with byte k for bin k, cell c in macro c mod 2 at word 66 + c div 2. Cells i and i + 1 lie in different macros, so both upper cells of a block are read in one cycle. Input words always win at a macro, and a cell-row write waits for a cycle without one. The buffer holds six rows, so a slot of pixel row y is free once the cell row that last needs it is done (cell row j needs rows 4j - 1 to 4j + 4). Credits are returned in the order in which slots are filled.

Slice units and pipeline
------------------------

The units, in the order of the data flow:

=================  ====================================================================================
Unit               Job
=================  ====================================================================================
``slice_ctrl``     Decodes input words and headers, writes weight loads, sequences blocks, windows and stages, counts the level, raises ``busy``
``line_buf``       Writes input words into the six-row pixel buffer, reads 3 x 6 pixel neighbourhoods, returns credits in fill order, keeps the previous cell row
``grad_bin``       Gradients, fold, sector compares, bin and magnitude, for two pixels a cycle
``cell_hist``      Eight-bin sums over 4 x 4 pixels and the clipped values h of each cell
``block_stats``    Mean mask, sum of squares, reciprocal by two Newton steps
``pair_gen``       Compacts the selected values, forms ``LANES`` pairs a pass with their index p, bank, word and nibble
``bank_arb``       Grants the ten stage-2 banks to the lanes within one cycle, merges requests for the same word
``mac_array``      ``LANES`` lanes, three register stages each, and an adder tree; stage 1 h x w1, stage 2 h_i x (h_j x w2)
``win_score``      Read-modify-write of the running scores, scaling by X in two register stages, drop and decision, detection records
=================  ====================================================================================

Each lane has its own h_i and h_j from shifted copies of the compacted list, so a pass spans several i-rows and a window takes ceil(P / ``LANES``) passes for P selected pairs. Every multiplier is registered at its inputs and outputs, the SRAM read data is registered before it fans out to the lanes, and the pair index, bank and address of each lane are computed incrementally and registered, so the arbiter cycle holds only the bank compare, the grant and the address multiplexer.

Throughput
^^^^^^^^^^

The requirement is 30 frames a second. The busiest slice scores 88,244 blocks a frame, so a block must retire in at most 401 cycles. The workload is taken per block: a quarter of the block's window positions alive when it is scored (about 19 of 75) and 64 selected pairs. At 16 lanes stage 1 takes at most 75 x 2 = 150 cycles, stage 2 about 19 x 7.5 = 143 cycles, and score traffic, block changes and the stall at each block row about 50, which is about 350 cycles a block. The slice runs stage 1 only on the windows that are still alive, so a block with 19 live windows takes about 276 cycles at the chosen 12 lanes (three cycles a window in stage 1, about 8.3 in stage 2).

Clocks and resets
-----------------

``core_clk`` enters at the middle of the west edge. A balanced trunk runs along the strip between the slice rows to the eight slice clock gates, one at each slice's clock pin, and to the top's own registers, which are balanced to the trunk plus the gate plus the slice's internal latency. Inside a slice, the SRAM clock pins hang on the register tree. The insertion from the port to any flip-flop or SRAM clock pin must be at most 595 ps at SS, and skew across both levels must stay within 100 ps. The budget below splits these between the levels.

Clock budget
^^^^^^^^^^^^

The first budget gave about 300 ps to the trunk and gate, 220 ps to the slice and 75 ps to margin. The routed layouts missed it at every stage. All figures are late arrivals at SS with sign-off's extraction and the SDC's derates (slice run 14, top run 5), as the targets are read.

=================================  ============  ===================================================
Stage                              First budget  Measured
=================================  ============  ===================================================
Port to the trunk's first wire                   31.6 ps (port buffer)
Trunk to the half buffers                        249.5 to 251.7 ps in five stages of 42 to 62 ps
Half buffer and gate to the pin                  44 to 61 ps
Slice clock pin (all eight)        240 to 300    327.5 to 341.9 ps
Slice tree, pin to sinks           about 220     244.2 ps (SRAM) to 333.1 ps (flip-flop)
Top's own registers                slices' mean  580 to 775 ps
=================================  ============  ===================================================

Three causes account for the miss. The trunk's wires were routed with a rule of five times the M6 width, which the extraction does not credit (13 to 20 ohm/um on each run), and the router broke every run into short M4 and M5 jogs, about one every 8 um, so each stage of up to 150 um took 42 to 62 ps instead of about 40. The slice's tree has seven LVT buffer levels below its root, one of them only to join the register tree to the tree of gate copies. At the top, a gate copy whose eight registers lay spread along the strip got a three-level tree of its own, which put ``cfg_regs``'s registers at 775 ps.

The new budget keeps the structure and takes these out, except the slice's joining level, which the tree builder adds. The slice's tree, its gate copies and the top's taps, gate copies and group buffers are SLVT cells, and the top splits each gate copy until its registers span at most 30 um, so that every top register is one cell below its tap's tree and no gate needs a tree of its own. On slice run 14's placement, SLVT cells took the slice tree's sinks from 288.2 to 421.4 ps to 252.8 to 329.2 ps at the tree stage. The tree stage estimates clock wires at the platform's 51 ohm/um, and routed run 14 read 15 to 21% lower than its own tree stage, so the SLVT tree should route at about 210 to 265 ps. The pin window is centred on the flow's own estimate of the trunk without jogs (300 ps at the tree stage of top run 6). The eight pins lie within a few ps of each other by the trunk's symmetry, so no pin is padded into the window.

The trunk's jogs are not yet taken out. Top run 6 routed the trunk at the layer's own width, which removed them (1,845 ohm on the port's first run, against 2,869), but signal wires then ran on the neighbouring tracks, the coupling took each run's capacitance from about 15 to 38 fF, and the pins came to 408 to 455 ps at SS. The trunk therefore keeps the wide rule, whose spacing holds the neighbours off, until a way is found to route it without the jogs. Top run 8, the third routed trunk on the wide rule, brought the pins' late arrivals to 320.2 to 333.5 ps at SS with the flow's extraction, 10 to 24 ps over the window. Its stages are 43 to 60 ps, where a BUFx24 driving 150 um of M6 at the extraction's 12 ohm/um and 0.18 fF/um would take about 40 ps. Routing each run as a special net beside blocked tracks is the next way to take the jogs out.

=================================  ===================  ===================
Stage                              SS                   FF
=================================  ===================  ===================
Slice clock pin (window)           270 to 310 ps        205 to 240 ps
Slice tree, pin to sinks           200 to 265 ps        150 to 200 ps
Any sink of the engine             490 to 575 ps        370 to 440 ps
Top's own registers                510 to 555 ps        390 to 420 ps
Margin to 595 ps                   20 ps
=================================  ===================  ===================

The eight slice pins must lie inside one window, because one slice netlist and one set of views serve all eight instances. A pin's early arrival, which hold is timed with, must lie above the window's lower edge, and its late arrival, which setup is timed with, below its upper edge. The derates put the early arrival at 0.95 / 1.05 of the late one, about 30 ps below it at 310 ps, so the window holds that spread as well as the spread between the eight pins. The upper edge is the insertion limit less the slice tree's latest sink (595 - 285 ps), and the lower edge is the early arrival of a pin at 300 ps, less the few ps between pins. The first statement of 290 to 310 ps was 20 ps wide, which no pin could meet with both arrivals. Each tap of the top is delayed until its registers' mean arrival equals the slice pin's latency plus the middle of the clock-tree path in the slice's timing view. That fixes only the mean, so the spread of the top's registers around it must be measured, and the view must be the routed slice's, since a view of the slice's tree stage carries the tree stage's latency. The FF column takes the ratio that run 5 measured at the pins (0.76 to 0.77, wires included) rather than the cells' own. The 20 ps of margin is for the ECO's repair. Port budgets count from the port registers' mean arrival, as sign-off's port skew rule does, so the top's registers can sit at the slices' mean without costing the stream ports their budgets.

The trunk is built by the flow's own script rather than by the tree builder. A buffer at the clock port drives two buffers at the middle of the slice gates' span, one for each half of the strip, and each of those drives a buffer at the middle of its half, which drives the four slice gates of that half. The trunk runs on M6 with a rule of five times the minimum width, whose spacing keeps signal wires off its neighbouring tracks, and its buffers, the root and the slice gates are SLVT cells, because the trunk and gate take half of the insertion budget. Sign-off's extraction gives the trunk's wires about the minimum width's resistance whatever their width (12 ohm/um and 0.11 fF/um), so the port's 445 um run alone took 193 ps at SS in the first routed top, and wire delay does not shrink at FF. Repeaters therefore keep every run of the trunk under 150 um. Each slice's clock pin must be reached within the window of the clock budget.

The top's own registers hang on four taps of the trunk, one at each column of slices. Every top clock gate is copied for each group of up to eight nearby registers, and the ungated registers get one buffer a group in the same way, so that every top register is reached through one cell of about a gate's delay. The tree builder builds below the taps, and below the gates and group buffers whose registers spread over more than 30 um. The other gates drive their registers directly, which keeps each gate's clock close to its registers' and leaves its enable path most of the cycle. Each tap is then delayed by a chain of buffers until the mean arrival of its registers equals that of the slices' registers, which is the slice's clock pin plus the middle of the clock-tree path in the slice's timing view.

``ring_clk`` (10 ns) is asynchronous to ``core_clk``. The ring node and the ring half of the register handshake run on it. The register file runs on ``core_clk`` and talks to the ring node through a four-phase level handshake with two-flip-flop synchronisers. A request is acted on once in the core domain, which then raises its acknowledge. After a core reset, the core half answers a request that is still raised with status 1 without acting on it, and acts again only after it has seen the request fall, so a core reset of any length never replays a write. The ring node's synchronised reset is passed into the core domain through a second synchroniser, and the core half ignores the request from then until the node has left reset and the request has been seen low, so a ring reset never completes a half-received write. In the same way the ring half learns of a core reset from the register file's own synchronised reset.

Resets are synchronised in their own domain. The registered ready and valid outputs at the ports are cleared in the first cycle of the synchronised reset, and the logic behind them is reset one cycle later. The slices get a registered synchronous reset from the top.

A reset takes effect only when its own domain samples it, and neither domain reads the other's reset pin. A ``ring_rst_n`` pulse that no rising ``ring_clk`` edge samples, such as one shorter than a ring cycle that falls between two edges, therefore changes nothing in either domain, and a request in flight is answered as usual. A pulse that an edge does sample resets the ring node for at least one ring cycle, which is more than ten core cycles, so the core half always sees it too. A ``core_rst_n`` pulse between two ``core_clk`` edges is likewise ignored by both halves. A core reset shorter than a ring cycle can still pass unseen by the ring half, and the core half then refuses the raised request on its own, as described above.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. Every flip-flop is a scan flip-flop, inserted after synthesis. The slice has four chains of about 2,100 flip-flops. The top has 33: chain n (0 to 31) passes chain n mod 4 of slice n div 4 and a share of the top's own ``core_clk`` flip-flops, and chain 32 holds the ``ring_clk`` flip-flops. No chain is longer than 2,500 flip-flops, chains never mix clock domains, a lockup latch sits where a chain enters a slice, and no chain ends on a synchroniser's first stage. A chain ends on the slice's last flip-flop and not on a lockup latch, which would launch ``scan_out`` half a shift cycle late against its 5 ns output budget. ``scan_en`` drives the test enable of every clock gate.

Sign-off holds ``scan_en`` constant in each mode (0 in ``func``, 1 in ``shift``), so its own transitions are never timed there. The flow leaves it free, so that hold is also repaired on the shift paths, and gives its paths ten core periods (9,410 ps) for setup and nine for hold. The tester changes ``scan_en`` only with the clocks stopped or running at the 10 ns shift period, and at least one shift period before the next rising clock edge, as the integration notes require. Every real transition therefore has at least 10,000 ps to settle, which is more than the flow's ten core periods, and none can be captured in the cycle it is launched, so the multicycle is never optimistic.

Sizes and margins
-----------------

=====================================  ===============================================
Item                                   Derivation
=====================================  ===============================================
Slice outline                          210.6 x 194.4 um, frozen with the RTL (below)
Slice macro area                       3 x 361 + 12 x 702 + 2 x 1,404 = 12,318 um2
Slice starting utilisation             52.7%: (12,319 + 8,780) / 40,070 um2 of core
Top outline                            890 x 440 um, frozen with the RTL (below)
Cells a slice                          70,074 after synthesis at ``LANES`` = 12 (estimate 26,000)
Cells of the engine                    about 580,000: 8 x 70,074 + 19,730 of the top (estimate 220,000)
Setup and hold uncertainty             28 ps and 8 ps at both levels
Stream input path                      5 register stages from the port to the slice's line buffer (below)
=====================================  ===============================================

Planned size
^^^^^^^^^^^^

The plan's estimate was about 26,000 cells a slice and 220,000 for the engine. At ``LANES`` = 12, the smallest value that the configuration accepts, the slice synthesises to 70,074 cells (8,667 flip-flops, 81 clock gates and the 17 SRAMs, slice run 14), and the top's own logic to 19,730, so the engine is about 580,000 cells. The planned size is corrected to these figures. No function is cut to come nearer the estimate: every legal ``LANES`` is over it, and 12 is the nearest.

=================  ======  ============================================================
Unit               Cells   What takes them
=================  ======  ============================================================
``pair_gen``       18,406  the per-lane 32-to-1 selection of h_j and its index (about half)
``bank_arb``       11,931  the crossbar that gives each lane any of the 160 nibbles of the ten bank words
``mac_array``      11,895  twelve lanes of registered multipliers and the adder tree
``win_score``       9,814  the running scores, the scaling by X and the decisions
``slice_ctrl``      7,505  input decoding, weight loads and the block, window and stage sequence
other units        10,523  ``line_buf``, ``block_stats``, ``cell_hist``, ``grad_bin`` and the slice's own registers
=================  ======  ============================================================

The stage-2 operand path (``pair_gen`` and ``bank_arb``) is 43% of the slice. Limiting a bank word to four merged lanes a cycle would roughly halve the crossbar for about 0.03 cycles a window, which is not built. The counts by unit are from the flow's hierarchical synthesis without ABC, before scan, of slice run 14 (``build/flow/pde_slice/cells_by_unit.txt``; the first count is in ``runs/2026-12-20-first-synthesis.rst``); sign-off's size check passes on the slice.

Stream input path
^^^^^^^^^^^^^^^^^

A pixel word that the port takes at edge t is written into its slice's line buffer at edge t + 4 whenever the slice has a credit, so the path has five register stages. The distributor's credits are sized for this count, and the level schedules that the bench records depend on it.

====  =======================================  ======================================
Edge  Register                                 Where it is placed
====  =======================================  ======================================
t     Port register in ``pix_in``              at the ``pix_*`` pins on the west edge
t+1   Distributor register in ``stripe_dist``  middle of the strip
t+2   Mid-strip register in ``stripe_dist``    middle of the strip
t+3   Slice input register                     each slice's north edge
t+4   SRAM write in ``line_buf``               inside the slice
====  =======================================  ======================================

The port register takes ``pix_*`` as they arrive. Its enable is the registered ``pix_tready``, and the only logic between the pins and a register is the valid bit of the port register and the next value of ``pix_tready``. The input delay of 380 ps leaves 941 - 380 - 28 = 533 ps for that wire and gate.

The cycle from t to t + 1 holds all the decisions. ``pix_in`` tags the beat from its counts (kind, last word of a row, dropped after a reset), and ``stripe_dist`` sends it on if the beat's slices have credit, using the route that it registered for the next pixel word. A beat that can't go on waits in a three-entry queue in ``stripe_dist``, which is bypassed while it is empty, so the count stays at five. This cycle carries one wire from the west edge to the middle of the strip, about 445 um, and nothing returns in it. Every signal from ``stripe_dist`` back to ``pix_in`` (the queue's ready, the release of a waiting header and the look-ahead for a load header) comes from its registers alone. A take that went back to the enables of ``pix_in``'s registers in the same cycle would cross the strip twice, and each crossing cost about 208 ps of wire at 300 um in the top's placement trials. The 913 ps of the cycle hold one crossing and the logic at each end.

Note that the same cycle also reaches the enable registers of the slice clock gates, which must open one cycle ahead of a word. These sit at each slice's clock pin, so the longest such path runs from the port register past the distributor to the clock pins of the east column of slices, about 760 um.

The queue's ready is registered in ``stripe_dist`` and again as ``pix_tready``, so a beat granted by it reaches the queue three edges after the ready was formed. The ready therefore counts as already on its way one beat for the current ``pix_tready`` and one for its own current value:

    ready(t + 1) = (queue entries after edge t) + pix_tready + ready + 1 <= 3

With an empty queue the ready stays high and the stream runs at one beat a cycle. After a credit stall the three entries cover the three-edge round trip, so words leave again in every cycle once credits return.

A header waits in the queue until the slices are ready for it, and no beat may wait behind it, because that beat would miss the five-stage path. Since ``pix_tready`` can't depend on the kind of the beat that it takes, ``pix_in`` takes one beat at a time wherever a header is due (after a reset, after the last word of a level and after the last word of a load) and holds ``pix_tready`` low while a header waits. ``stripe_dist`` flags the edge at which the header leaves, from its own state, and ``pix_tready`` rises on that edge, so the first word of a level is taken in the next cycle, as before. Outside levels and loads the port therefore takes at most one beat every two cycles.

RTL freeze
^^^^^^^^^^

The RTL of both levels is frozen at commit ``7a0073a`` with ``LANES`` = 12. A later change to it needs a reason from a report, a review finding or a failing test, and is recorded in the design review.

The RTL has changed five times since the freeze, each for a reason recorded in the design review: the assertions' enable (``a263961``, which synthesis drops, so the netlist is unchanged), the mid-strip register of ``stripe_dist`` split into one copy for each half of the strip (``4895929``, R9, from top run 2's sign-off), ``det_merge``'s queue written on every merge (``a212765``, R10, from top run 3's placement), ``det_merge``'s grant from registered non-empty flags with its banks gated from registered enables (R11, from top run 5's sign-off) and ``ring_node``'s constant command bit (R12, from the rtl check). None of them changes a port, a cycle count or the slice, so the outlines below stand.

The slice outline follows from the starting utilisation. It was set from the first synthesis at 12 lanes, about 9,000 um2 of cells after scan, which with the 12,319 um2 of the 17 macros asks for about 39,500 um2 of core at 54%. At the aspect of about 1.08, with some room, on whole sites (0.054 um) and rows (0.27 um), the core was made 208.44 x 192.24 um (40,070 um2). The frozen RTL has 8,780 um2 of standard cells at the floorplan (``scripts/metrics/cells.py`` on the floorplan of ``094a15c``), which is 52.7%, within the two points that the floorplan check allows, so the outline is kept. A 1.08 um margin on every side gives the outline of 210.6 x 194.4 um.

The channels follow from the top's power grid. The grid's straps repeat every 5.4 um, and a channel of two strap pitches (10.8 um) is the widest whole number of pitches under the 12 um limit. Each slice's x is then rounded to the M5 pitch (0.048 um), so that the slice's pins lie on the top's tracks, which makes the channels 10.776 to 10.824 um. They hold no logic, only the wires from the north pins down the middle channel. The strip between the rows is 40.5 um (150 rows), enough for the top's logic at the top's placement density.

The top outline follows from these. A row is four slices and three channels, 4 x 210.6 + 3 x 10.8 = 874.8 um, and the height is two slices and the strip, 2 x 194.4 + 40.5 = 429.3 um. With a margin of about 7.6 um at the west and east edges for the stream ports and 5.4 um at the north and south edges, the top is 890 x 440 um, about 2:1 as required.

=================  ===================  ==========================
Item               Frozen value         Limit
=================  ===================  ==========================
Slice outline      210.6 x 194.4 um     54% starting utilisation
Slice core         208.44 x 192.24 um
Channels           10.776 to 10.824 um  at most 12 um
Strip              40.5 um
Top outline        890 x 440 um         about 2:1
=================  ===================  ==========================
