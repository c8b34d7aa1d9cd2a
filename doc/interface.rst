Interfaces
==========

Mandalay-PDE is seen from outside through four interfaces: the pixel and weight stream from the scaler (``pix_*``), the detection stream to the vision DSP (``det_*``), the configuration ring (``ring_*``) and the scan ports. This document gives everything that you need to drive and check them, and the ports of the hardened slice ``pde_slice`` as ``pde_top`` uses them. Bit 0 is the least significant bit everywhere, and every multi-bit number is two's complement where it is called signed.

Top-level ports
---------------

========================  =====  =====  ===========  ==========================================
Port                      Dir    Edge   Clock        Function
========================  =====  =====  ===========  ==========================================
``core_clk``              in     west                Core clock, 1.0625 GHz (941 ps)
``core_rst_n``            in     west                Core reset, asynchronous, active low
``pix_tdata[63:0]``       in     west   core_clk     Stream data
``pix_tuser[1:0]``        in     west   core_clk     Beat kind (see below)
``pix_tlast``             in     west   core_clk     Last beat of a pixel row or of a load
``pix_tvalid``            in     west   core_clk     AXI4-Stream valid
``pix_tready``            out    west   core_clk     AXI4-Stream ready
``det_tdata[63:0]``       out    east   core_clk     Detection record
``det_tlast``             out    east   core_clk     Last record of a frame
``det_tvalid``            out    east   core_clk     AXI4-Stream valid
``det_tready``            in     east   core_clk     AXI4-Stream ready
``ring_clk``              in     north               Ring clock, 100 MHz, asynchronous to core_clk
``ring_rst_n``            in     north               Ring reset, asynchronous, active low
``ring_in_data[7:0]``     in     north  ring_clk     Ring byte from the previous node
``ring_in_valid``         in     north  ring_clk     Byte valid
``ring_in_sop``           in     north  ring_clk     First byte of a packet
``ring_out_data[7:0]``    out    north  ring_clk     Ring byte to the next node
``ring_out_valid``        out    north  ring_clk     Byte valid
``ring_out_sop``          out    north  ring_clk     First byte of a packet
``scan_en``               in     north               Scan shift enable, 0 in functional mode
``scan_in[32:0]``         in     north               Scan chain inputs
``scan_out[32:0]``        out    north               Scan chain outputs
========================  =====  =====  ===========  ==========================================

The stream port delays count from the mean clock arrival at the port registers, which is the convention of sign-off. The scaler and the DSP must therefore see a clock whose latency equals that arrival. This is an integration constraint, stated again in the integration notes.

Pixel and weight stream
-----------------------

A beat is transferred when ``pix_tvalid`` and ``pix_tready`` are both high at a rising edge of ``core_clk``. ``pix_tuser`` gives the kind of the beat. Inside a level or a load the engine can take a beat in every cycle. Wherever a header is due (after a reset and after the last beat of a level or a load) it takes at most one beat every two cycles, and it holds ``pix_tready`` low while a header waits for the slices.

==============  ================  ===========================================================
``pix_tuser``   Kind              ``pix_tdata``
==============  ================  ===========================================================
0               pixels            eight 8-bit luma pixels, the pixel of column 8n + i in bits [8i+7:8i] of the row's beat n
1               level header      [10:0] width W, [26:16] height H, [36:32] level, [40] first level of a frame, [41] last level of a frame
2               load header       [1:0] target, [27:16] first word, [47:32] length in words
3               load data         one 64-bit weight word
==============  ================  ===========================================================

Bits not named in the table are ignored and should be zero.

Levels
^^^^^^

A level is a level header followed by H rows of ceil(W / 8) pixel beats each, top row first. Columns at or beyond W in a row's last beat are ignored. ``pix_tlast`` must be high on the last beat of every row and low on every other pixel beat and on headers. W may be 8 to 1920 and H 1 to 1080. The level number is not interpreted; it is copied into the detection records. A frame is the sequence of levels from one with the first-level flag up to one with the last-level flag.

The engine can take the next level header while the slices still score the previous level. It then holds ``pix_tready`` low until every slice has finished the previous level and every record of that level has left on ``det_*``, and only then passes the header to the slices. No beat behind the header is taken until then, so every record of a level is reported with that level's stripe geometry.

Weight loads
^^^^^^^^^^^^

A load is a load header followed by ``length`` load-data beats, which are written to consecutive word addresses of the target from ``first word`` on. ``pix_tlast`` must be high on the last data beat. A load header can likewise be taken early. It is then held, with ``pix_tready`` low, until every slice is idle, and no load-data beat is taken until then. Records of the previous level can still be waiting on ``det_*`` while the load is taken. The same words are written into all eight slices.

======  ====================  =========================================================================
Target  Memory                Word address n
======  ====================  =========================================================================
0       stage-1 weights       0 to 299: block position b = n div 4, quarter q = n mod 4; byte k is w1[b][8q + k]
1       stage-2 weights       n[11:8] is the bank (0 to 9), n[7:0] the word; nibble k is weight 16 x n[7:0] + k of that bank
2, 3    none                  data beats are taken and dropped
======  ====================  =========================================================================

Words outside a target's range (n of 300 or more for target 0, a bank of 10 or more for target 1) are dropped. Word addresses do not wrap: a word at n of 4096 or more is dropped. The weight formats and the bank map are given in the design plan, section Memories. Loads are meant to happen between frames. A load between two levels of a frame is allowed and takes effect at the next block scored.

Framing checks and the stream after a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The engine counts beats itself and never relies on ``pix_tuser`` or ``pix_tlast`` inside a level or a load. It sets the sticky ``FRAMING`` bit of ``STATUS`` when a beat inside a level or a load has the wrong ``pix_tuser``, when ``pix_tlast`` disagrees with the count, or when a pixel or load-data beat arrives outside a level or load. Such a beat outside a level or load is taken and dropped.

After a core reset, every beat is taken and dropped until a level header with the first-level flag (a frame header) or a load header arrives. A load or a level that a core reset cut is therefore never continued at the wrong address or row. The beats dropped while the engine waits for that header do not set ``FRAMING``, after a core reset or after power-up.

Detection stream
----------------

``det_*`` follows AXI4-Stream. A record stays on ``det_tdata`` with ``det_tvalid`` high until ``det_tready`` is high.

=============  ========  ===================================================================
Bits           Field     Meaning
=============  ========  ===================================================================
[63:61]        kind      1 for a detection, 2 for an end-of-level record
[60:56]        level     the level number from the level header
[55:44]        x         column of the window's left edge in the level (0 for end of level)
[43:32]        y         row of the window's top edge in the level (0 for end of level)
[31:0]         score     stage-2 score of the window, signed (0 for end of level)
=============  ========  ===================================================================

``det_tlast`` is high on the end-of-level record of a level whose header had the last-level flag, and low otherwise. Every level, including one that has no window, gives exactly one end-of-level record, after all detections of that level.

Order of records. Each slice reports its detections in raster order of the windows (y first, then x). Records from different slices are merged round-robin, so the order between slices is free and a checker must compare each slice's records as a sequence and the level's records as a set. A window is reported by exactly one slice.

Configuration ring
------------------

The ring is byte wide and runs on ``ring_clk``. A packet is a run of bytes with ``ring_in_valid`` high in consecutive cycles and ``ring_in_sop`` high on the first byte only. A byte with ``ring_in_valid`` low between two bytes ends a packet. A byte with ``ring_in_sop`` high always starts a new packet, also directly after another packet, and the engine can send packets without an idle cycle between them.

Request packets for the engine:

=======  ================================  ==================================================
Command  Bytes                             Meaning
=======  ================================  ==================================================
0x01     node, 0x01, addr, d0, d1, d2, d3  write the 32-bit word d3:d2:d1:d0 to register addr
0x02     node, 0x02, addr                  read register addr
=======  ================================  ==================================================

The first byte is the destination node. The engine's node number is the parameter ``RING_NODE`` of ``pde_top`` (default 0x21). A packet for another node is forwarded unchanged, three ``ring_clk`` cycles later when nothing else is queued (the next node samples a byte at the third rising edge after the engine sampled it). A packet for the engine is taken off the ring and answered by an eight-byte response packet:

==========  ========================================================================
Byte        Contents
==========  ========================================================================
0           0x00, the controller's node number
1           the request's command with bit 7 set (0x81 or 0x82)
2           the request's address
3           status: 0 done, 1 core not ready, 2 bad address, 3 bad command
4 to 7      read data, least significant byte first (zero for a write or a failed read)
==========  ========================================================================

A packet for the engine with any other command, or one that ends before all its bytes have arrived, is answered with status 3 and is not executed. Bytes that such a packet lacks are answered as zero, so a one-byte packet gives the response 00 80 00 03 00 00 00 00. Bytes after a complete request are ignored. Status 2 is given for an address that the register map does not list, and for a write to a read-only register. A read of a write-only register returns 0 with status 0.

The ring has no flow control. The engine keeps up to eight foreign bytes in a queue while it sends a response, so a foreign packet that arrives during a response is delayed, never damaged. A response starts only in a cycle in which no foreign packet is passing and the queue is empty. The engine holds one request at a time: a request for the engine that arrives while an earlier one has not yet been answered is dropped without a response, so the controller must wait for each response before it sends the engine another request.

Registers
---------

The registers lie in the core clock domain. Addresses are 8 bits and data 32 bits.

=========  ===========  ======  ============  ==========================================================
Address    Name         Access  Reset         Function
=========  ===========  ======  ============  ==========================================================
0x00       ID           RO      0x50444501    Engine identification
0x01       STATUS       RO      0             [7:0] busy of slices 0 to 7, [8] FRAMING (sticky), [9] commit pending
0x02       COMMIT       WO                    Writing 1 to bit 0 requests that the next thresholds take effect at the next frame
0x03       DETECTIONS   RO      0             Detections (kind 1) sent since the core reset, modulo 2^32. End-of-level records are not counted
0x04       CLEAR        WO                    Writing 1 to bit 0 clears FRAMING
0x10-0x1E  T1_NEXT[r]   RW      0x80000000    Next stage-1 threshold of window block row r (r = 0 to 14), signed
0x1F       T2_NEXT      RW      0x00000000    Next stage-2 threshold, signed
0x20-0x2E  T1[r]        RO      0x80000000    Stage-1 threshold in use for window block row r
0x2F       T2           RO      0x00000000    Stage-2 threshold in use
=========  ===========  ======  ============  ==========================================================

Thresholds take effect only at a frame boundary. After a write of 1 to ``COMMIT``, the engine waits for the next frame header. Once every slice has ended the previous level, it copies all sixteen ``*_NEXT`` registers into the registers in use, sends them to the slices, clears the commit-pending bit and then takes the frame header. Every window of a frame is therefore judged by one set of thresholds. With the reset values, no window is dropped in stage 1 and a window is reported when its stage-2 score is 0 or more.

Resets
------

Each reset is asynchronous at its port, synchronised by two flip-flops in its own domain and then used synchronously. The other domain learns of it from that synchronised reset, never from the pin, so both domains always agree on whether a reset took place.

Core reset alone (``core_rst_n`` low, ring running):

* ``pix_tready`` and ``det_tvalid`` fall in the first core cycle in which the synchronised reset is asserted, and the logic behind the ports enters reset one cycle later. No pixel beat is taken and no record is offered from then until the reset has ended.
* Every slice and the merger are emptied and every register returns to its reset value. The weight memories keep their contents.
* The ring node keeps forwarding. A ring access to a register during the core reset, or one that the core reset interrupted, is answered with status 1. A write that a core reset interrupted is either done before the reset (and the reset then clears it) or not at all, and is never repeated after it.
* After the reset ends, the stream is dropped up to the next frame or load header (see above).

Ring reset alone (``ring_rst_n`` low, core running):

* The ring node stops. It forwards nothing, takes nothing and drives ``ring_out_valid`` low from the first ring cycle in which the synchronised reset is asserted. Queued foreign bytes and any request that has not been answered are lost.
* Frame processing, loads and the register contents are not affected. A register write that the ring reset interrupted is done completely or not at all.
* The ring input passes through as many register stages as the ring reset synchroniser, so a byte that arrives in the first ``ring_clk`` cycle after ``ring_rst_n`` rises is taken.
* If the previous node keeps sending a packet across the release of ``ring_rst_n``, the bytes after the release arrive with no sop byte ahead of them. The engine forwards them unchanged, without ``ring_out_sop``.
* The register file stops taking requests two or three core cycles after the ring node's synchronised reset is asserted, which is before the node's own registers are cleared. It takes requests again once it has seen that reset released and the request low.

Short reset pulses:

* A ring reset takes effect only if a rising edge of ``ring_clk`` samples ``ring_rst_n`` low. A pulse shorter than one ``ring_clk`` period that falls between two edges is ignored by the whole engine: the ring node keeps running and a request in flight is answered as if no pulse had occurred. A pulse that one edge samples resets the ring node for at least one ``ring_clk`` cycle, with the effects listed above. A ring reset held for as long as the integration notes require is always taken by both domains.
* A ``core_rst_n`` pulse that no rising edge of ``core_clk`` samples is likewise ignored, and the ring does not answer status 1 for it. A core reset that the core takes but that ends between two ``ring_clk`` edges can go unseen by the ring node. A request that was still raised when it ended is then answered with status 1 by the register file itself, and is not carried out after the reset.

Neither reset drives a port through a combinational path from the raw reset input.

At power-up, ``pix_tready``, ``det_tvalid``, ``det_tdata``, ``det_tlast`` and the ring outputs are undefined until the first core or ring reset has been synchronised, that is for the first three edges of each clock with its reset low. You must hold both resets low from power-up for longer than that and ignore the outputs until then.

Meeting requests
----------------

===============================  ==============================================================================
Where requests meet              Outcome
===============================  ==============================================================================
Second-stage weight banks        Lanes whose pairs fall in the same bank are served one word a cycle in lane order; lanes that ask for the same word of a bank are served together. The order changes only the cycle count, never a score.
Detection merge                  A FIFO a slice; the merger takes from the slices round-robin, one record a cycle. Order between slices is free, each slice's order is kept.
Line-buffer credits              A credit tells the distributor that the slot its next word for that slice overwrites is free; credits come back in fill order.
Level header against scoring     The header waits until every slice has ended the previous level and its records have left (see Levels).
Loads against scoring            A load header waits until every slice is idle.
Threshold update                 Takes effect at a frame boundary only (see Registers).
Ring access during core reset    Answered with status 1, nothing written.
Foreign packet during response   Queued (up to eight bytes), forwarded after the response.
Two requests for the engine      The second is dropped while the first is unanswered.
===============================  ==============================================================================

Slice ports
-----------

``pde_slice`` is hardened once and placed eight times. Every port is on the slice's north edge and is timed on ``core_clk``.

=====================  =====  ====================================================================
Port                   Dir    Function
=====================  =====  ====================================================================
``core_clk``           in     Gated core clock from the top's slice clock gate
``rst_n``              in     Synchronous reset, active low, registered in the top
``in_valid``           in     Input word valid
``in_kind[1:0]``       in     0 pixel word, 1 slice level header, 2 load header, 3 load data
``in_data[63:0]``      in     Input word
``in_last``            in     Last word of the slice's part of a row, or last word of a load
``in_credit``          out    One-cycle pulse for each line-buffer slot freed, in fill order
``cfg_valid``          in     Threshold write
``cfg_addr[7:0]``      in     0x00 to 0x0E: T1[0] to T1[14], 0x0F: T2; other addresses are ignored
``cfg_data[31:0]``     in     Threshold value, signed
``det_valid``          out    Record valid
``det_data[63:0]``     out    Record, as on ``det_tdata`` but with x counted from the stripe's first column
``det_ready``          in     Record taken
``busy``               out    High while the slice holds work, an input word or an undelivered record
``scan_en``            in     Scan shift enable, also the test enable of the slice's clock gates
``scan_in[3:0]``       in     Scan chain inputs
``scan_out[3:0]``      out    Scan chain outputs
=====================  =====  ====================================================================

The top takes only the fields of ``det_data`` that a slice computes: the kind in bits [62:61], the level, x[7:2], y[10:2] and the score. A window's x within its stripe is 4c with c below 64 and its y is 4r, so every other bit is zero, and the merger puts those zeros back on ``det_tdata``.

The slice level header carries [10:0] W, [26:16] H, [36:32] level, [40] first level, [41] last level, [50:42] the stripe width S and [61:51] the stripe's first column kS. Loads reach the slice exactly as on ``pix_*``.

A slice that owns at least one window of the level receives, for every row, the words from word kS / 8 up to (kS + S + 24) / 8 - 1 or the row's last word, whichever comes first. A slice that owns no window receives the header alone. A slice accepts a word in every cycle; the distributor sends a pixel word only against a credit. When it sends a level header, the distributor sets its credit count for that slice to six rows of the slice's words, and the slice returns a credit for each slot that it frees after that.

A slice ends a level by sending an end-of-level record (kind 2) on ``det_*`` once it has taken every word of the level, scored every block and delivered every detection. A slice that owns no window sends it at once. Threshold writes and level headers reach a slice only while it is idle.

The top keeps each slice's clock gated off while the slice is idle. The gate opens one cycle before any word or threshold write reaches the slice, and while the slice's ``busy`` is high or the slice is in reset.
