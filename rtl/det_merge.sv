// Detection merger

module det_merge (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,

  input  logic [7:0]   slice_valid,
  input  logic [431:0] slice_fields,
  output logic [7:0]   slice_ready,

  input  logic [63:0]  stripe_words,
  input  logic [4:0]   level_number,
  input  logic         level_final,

  output logic [63:0]  det_tdata,
  output logic         det_tlast,
  output logic         det_tvalid,
  input  logic         det_tready,

  output logic         level_done,
  output logic         detection_sent
);

  localparam logic [2:0] RECORD_DETECTION = 3'd1;
  localparam logic [2:0] RECORD_END       = 3'd2;
  localparam logic [2:0] EAST_SLOTS       = 3'd4;

  // Record fields kept inside the merger. A slice gives {kind[1:0], level, x / 4, y / 4, score} with
  // x counted in its stripe (54 bits). Once kS is added, x / 4 takes ten bits (58 bits). The other
  // bits of a record are always zero and are put back at det_tdata.
  localparam int SLICE_BITS  = 54;
  localparam int RECORD_BITS = 58;

  // Record registers at the slice ports
  logic [7:0]             arrived;
  logic [SLICE_BITS-1:0]  arrival [8];

  // Slice queues, two records each
  logic [RECORD_BITS-1:0] queue_data [8][2];
  logic [7:0]             queue_write;
  logic [7:0]             queue_read;
  logic [1:0]             queue_count [8];
  logic [7:0]             head_valid;
  logic [7:0]             queue_pop;
  logic [7:0]             queue_take;
  logic [RECORD_BITS-1:0] record [8];
  logic [1:0]             count_next [8];
  logic [RECORD_BITS-1:0] head_data [8];
  logic [7:0]             head_end;

  // Arbiter
  logic [7:1]             priority_mask;
  logic [7:0]             waiting_above;
  logic                   above_found;
  logic [7:0]             grant_above;
  logic [7:0]             grant_lowest;
  logic [7:0]             grant;
  logic                   grant_found;
  logic                   grant_end;
  logic [RECORD_BITS-1:0] grant_data;
  logic [7:0]             ended;
  logic                   all_ended;
  logic [2:0]             credits;
  logic                   credit_ok;
  logic                   merge_load;
  logic                   merge_open;
  logic                   merge_end;
  logic [RECORD_BITS-1:0] merge_next;

  // Merge register
  logic                   merge_valid;
  logic [RECORD_BITS-1:0] merge_data;
  logic                   merge_last;

  // East queue and output register
  logic [RECORD_BITS-1:0] east_data [3];
  logic [2:0]             east_last;
  logic [1:0]             east_write;
  logic [1:0]             east_read;
  logic [1:0]             east_count;
  logic                   out_free;
  logic                   out_from_queue;
  logic                   out_from_merge;
  logic                   east_push;
  logic                   handshake;
  logic                   freed;
  logic [1:0]             freed_kind;
  logic [RECORD_BITS-1:0] out_record;

  // Heads of the slice queues
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_data[k] = queue_data[k][queue_read[k]];
      head_end[k]  = head_data[k][57:56] == RECORD_END[1:0];
    end
  end

  // Register each record straight off the slice port, then shift x and queue it
  // The data register is enabled by the registered ready, since the slice's valid arrives too late
  // for a clock gate. It takes a record whenever the slice may hand one over, and arrived marks
  // the ones that were handed over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 8'd0;
    end else begin
      arrived <= slice_valid & slice_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (slice_ready[k]) begin
        arrival[k] <= slice_fields[SLICE_BITS*k +: SLICE_BITS];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      queue_take[k]    = arrived[k];
      record[k]        = {arrival[k][53:47], 10'(arrival[k][46:41]), arrival[k][40:0]};
      record[k][50:41] = record[k][50:41] + {1'b0, stripe_words[8*k +: 8], 1'b0};
      count_next[k]    = queue_count[k] + 2'(queue_take[k]) - 2'(queue_pop[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (queue_take[k]) begin
        queue_data[k][queue_write[k]] <= record[k];
      end
    end
  end

  // Keep a flag of each non-empty queue beside its count, since the grant starts from it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 8'd0;
      queue_read  <= 8'd0;
      slice_ready <= 8'd0;
      head_valid  <= 8'd0;
      for (int k = 0; k < 8; k++) begin
        queue_count[k] <= 2'd0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        queue_count[k] <= count_next[k];
        head_valid[k]  <= count_next[k] != 2'd0;
        slice_ready[k] <= 3'(count_next[k]) + 3'(slice_valid[k] && slice_ready[k]) < 3'd2;
        if (queue_take[k]) begin
          queue_write[k] <= !queue_write[k];
        end
        if (queue_pop[k]) begin
          queue_read[k] <= !queue_read[k];
        end
      end
    end
  end

  // Pick a slice round-robin: the lowest waiting slice above the last grant, else the lowest waiting one
  // Both picks are made side by side and the choice between them comes last, which keeps the grant
  // short ahead of its fan-out into the record multiplexer.
  assign credit_ok = credits != 3'd0;
  assign all_ended = &ended;

  always_comb begin
    waiting_above = head_valid & {priority_mask, 1'b0};
    above_found   = waiting_above != 8'd0;
    for (int k = 0; k < 8; k++) begin
      grant_above[k]  = waiting_above[k] && (waiting_above & ((8'd1 << k) - 8'd1)) == 8'd0;
      grant_lowest[k] = head_valid[k] && (head_valid & ((8'd1 << k) - 8'd1)) == 8'd0;
    end
    grant       = above_found ? grant_above : grant_lowest;
    grant_found = head_valid != 8'd0;
    grant_end   = (grant & head_end) != 8'd0;
    grant_data  = '0;
    for (int k = 0; k < 8; k++) begin
      grant_data = grant_data | (head_data[k] & {RECORD_BITS{grant[k]}});
    end
  end

  // Absorb the slice end records and send one of its own after all eight
  assign merge_end  = all_ended && credit_ok;
  assign queue_pop  = credit_ok && !all_ended ? grant : 8'd0;
  assign merge_load = merge_end || (grant_found && credit_ok && !all_ended && !grant_end);
  assign merge_next = merge_end ? {RECORD_END[1:0], level_number, 51'd0} : grant_data;

  // Mask the slices above the last grant
  // Slice 0 is never above one, so the mask has seven bits, which keeps it under the size that
  // synthesis gates (its enable follows the grant late in the cycle). An empty mask after reset
  // grants as a full one would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 7'd0;
      ended         <= 8'd0;
    end else begin
      if (queue_pop != 8'd0) begin
        for (int k = 1; k < 8; k++) begin
          priority_mask[k] <= (grant & ((8'd1 << k) - 8'd1)) != 8'd0;
        end
      end
      if (merge_end) begin
        ended <= 8'd0;
      end else begin
        ended <= ended | (queue_pop & head_end);
      end
    end
  end

  // Merge register, with credits for the east slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      credits     <= EAST_SLOTS;
    end else begin
      merge_valid <= merge_load;
      credits     <= credits - 3'(merge_load) + 3'(freed);
    end
  end

  // Open the merge register while a queue holds or takes a record, or a slice has ended
  // Each load needs a queue head or all eight ends, which the cycle before left in these registers,
  // so the register's clock gate waits for no grant. A record taken without a load is never read,
  // because merge_valid stays low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_open <= 1'b0;
    end else begin
      merge_open <= head_valid != 8'd0 || arrived != 8'd0 || ended != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_open) begin
      merge_data <= merge_next;
      merge_last <= merge_end && level_final;
    end
  end

  // East queue in front of the output register
  assign handshake      = det_tvalid && det_tready;
  assign out_free       = !det_tvalid || det_tready;
  assign out_from_queue = out_free && east_count != 2'd0;
  assign out_from_merge = out_free && east_count == 2'd0 && merge_valid;
  assign east_push      = merge_valid && !out_from_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_write <= 2'd0;
      east_read  <= 2'd0;
      east_count <= 2'd0;
    end else begin
      if (east_push) begin
        east_write <= east_write == 2'd2 ? 2'd0 : east_write + 2'd1;
      end
      if (out_from_queue) begin
        east_read <= east_read == 2'd2 ? 2'd0 : east_read + 2'd1;
      end
      east_count <= east_count + 2'(east_push) - 2'(out_from_queue);
    end
  end

  // Write every merged record into the free slot, even one that goes straight out, so that the
  // slot enables don't wait for det_tready; only the pointers follow the handshake
  always_ff @(posedge clk) begin
    if (merge_valid) begin
      east_data[east_write] <= merge_data;
      east_last[east_write] <= merge_last;
    end
  end

  // Output register, cleared one cycle ahead of the logic behind it
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      det_tvalid <= 1'b0;
      det_tlast  <= 1'b0;
    end else if (out_free) begin
      det_tvalid <= rst_n && (out_from_queue || out_from_merge);
      det_tlast  <= (out_from_queue && east_last[east_read]) || (out_from_merge && merge_last);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (east_count != 2'd0 || merge_valid)) begin
      out_record <= east_count != 2'd0 ? east_data[east_read] : merge_data;
    end
  end

  // Enable the check once the reset has been seen
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Check that a merged record always finds a free slot
  // The credits hold merge, queue and output register to EAST_SLOTS records, and the output
  // register is empty only with the queue empty.
  always_ff @(posedge clk) begin
    assert (!(reset_seen && rst_n && merge_valid && east_count == 2'd3));
  end

  // Check the queue flags and that every load finds the merge register enabled
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      assert (!reset_seen || head_valid[k] == (queue_count[k] != 2'd0));
    end
    assert (!(reset_seen && rst_n && merge_load && !merge_open));
  end

  // Put back the record bits that are always zero
  assign det_tdata = {1'b0, out_record[57:51], out_record[50:41], 2'd0, 1'b0, out_record[40:32], 2'd0, out_record[31:0]};

  // Report records that left
  // Only freed is registered from det_tready. The level and detection reports are decoded after it
  // from the kind of the record that left, because det_tready arrives late at the east edge and
  // the reports cross the strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 1'b0;
    end else begin
      freed <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    freed_kind <= out_record[57:56];
  end

  assign level_done     = freed && freed_kind == RECORD_END[1:0];
  assign detection_sent = freed && freed_kind == RECORD_DETECTION[1:0];

endmodule
