// Stage-2 pair generator

module pair_gen #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Block setup
  input  logic                 pairs_load,
  input  logic [255:0]         block_values,
  input  logic [31:0]          block_mask,
  output logic                 pairs_ready,
  output logic [8:0]           pair_total,

  // Window requests
  input  logic                 window_request,
  input  logic [6:0]           window_position,
  output logic                 window_accept,

  // Passes to the bank arbiter
  output logic                 pass_valid,
  input  logic                 pass_taken,
  output logic                 pass_last,
  output logic [7:0]           pass_word_base,
  output logic [LANES-1:0]     pass_lane_valid,
  output logic [LANES*8-1:0]   pass_first,
  output logic [LANES*8-1:0]   pass_second,
  output logic [LANES*4-1:0]   pass_bank,
  output logic [LANES*3-1:0]   pass_word_offset,
  output logic [LANES*4-1:0]   pass_nibble
);

  // Rows that lanes 0 to LANES of one pass can touch, the last ones being the short tail rows
  function automatic int segment_count(int lanes);
    int count;
    count = 1;
    for (int k = 1; k <= 8; k++) begin
      if (k * (k + 1) / 2 <= lanes)
        count = k + 1;
    end
    return count;
  endfunction

  localparam int SEGMENTS = segment_count(LANES);

  // Pair index p = R(i) + (j - 1) with R(i) = i (61 - i) / 2, both split into tens and units
  function automatic logic [32*10-1:0] row_code_table();
    logic [32*10-1:0] table_bits;
    int row_base;
    for (int i = 0; i < 32; i++) begin
      row_base = i * (61 - i) / 2;
      table_bits[i*10 +: 10] = {6'(row_base / 10), 4'(row_base % 10)};
    end
    return table_bits;
  endfunction

  function automatic logic [32*6-1:0] column_code_table();
    logic [32*6-1:0] table_bits;
    int column_base;
    for (int j = 0; j < 32; j++) begin
      column_base = (j == 0) ? 0 : j - 1;
      table_bits[j*6 +: 6] = {2'(column_base / 10), 4'(column_base % 10)};
    end
    return table_bits;
  endfunction

  localparam logic [32*10-1:0] ROW_CODES    = row_code_table();
  localparam logic [32*6-1:0]  COLUMN_CODES = column_code_table();

  if (LANES < 12 || LANES > 24) begin : g_lanes_check
    $error("pair_gen: LANES must lie in 12 to 24");
  end

  // ---------------------------------------------------------------------------
  // Block setup

  logic [255:0] values;
  logic [31:0]  scan_mask;
  logic [3:0]   scan_step;
  logic         scanning;
  logic [5:0]   selected;
  logic [4:0]   list [32];
  logic         scan_high;
  logic         scan_low;
  logic [4:0]   index_high;
  logic [4:0]   index_low;

  assign scan_high  = scan_mask[31];
  assign scan_low   = scan_mask[30];
  assign index_high = {~scan_step, 1'b1};
  assign index_low  = {~scan_step, 1'b0};

  // Scan the mask two values a cycle from index 31 down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning    <= 1'b0;
      pairs_ready <= 1'b0;
      selected    <= '0;
      pair_total  <= '0;
    end else if (pairs_load) begin
      scanning    <= 1'b1;
      pairs_ready <= 1'b0;
      selected    <= '0;
      pair_total  <= '0;
    end else if (scanning) begin
      selected   <= selected + 6'(scan_high) + 6'(scan_low);
      pair_total <= pair_total + ((scan_high | scan_low) ? 9'(selected) : 9'd0)
                               + ((scan_high & scan_low) ? 9'(selected) + 9'd1 : 9'd0);
      if (scan_step == 4'd15) begin
        scanning    <= 1'b0;
        pairs_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pairs_load) begin
      values    <= block_values;
      scan_mask <= block_mask;
      scan_step <= '0;
    end else if (scanning) begin
      scan_mask <= scan_mask << 2;
      scan_step <= scan_step + 4'd1;
    end
  end

  // Push selected indices in at the bottom, so the list ends in ascending order
  always_ff @(posedge clk) begin
    if (scanning && scan_high && scan_low) begin
      for (int x = 31; x >= 2; x--) begin
        list[x] <= list[x-2];
      end
      list[1] <= index_high;
      list[0] <= index_low;
    end else if (scanning && (scan_high || scan_low)) begin
      for (int x = 31; x >= 1; x--) begin
        list[x] <= list[x-1];
      end
      list[0] <= scan_high ? index_high : index_low;
    end
  end

  // Copies of the list rotated by each lane number, so that lane l reads entry l + x by selecting x
  logic [4:0] rotated_list [LANES][32];

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      for (int x = 0; x < 32; x++) begin
        rotated_list[r][x] = list[(x + r) % 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window queue

  logic [6:0] queue_position [2];
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign window_accept = pairs_ready & (queue_count != 2'd2);
  assign queue_push    = window_request & window_accept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      queue_position[0] <= queue_position[1];
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))
        queue_position[0] <= window_position;
      else
        queue_position[1] <= window_position;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass sequencer

  // Every stage moves together, whenever the arbiter takes the pass or has none
  logic advance;

  assign advance = !pass_valid || pass_taken;

  // A pass starts in row a at the pair that leaves rest pairs in that row, whose full length is m
  logic        sequence_valid;
  logic [4:0]  sequence_row;
  logic [5:0]  sequence_length;
  logic [5:0]  sequence_rest;
  logic [8:0]  sequence_left;
  logic [11:0] sequence_base;
  logic        sequence_last;

  // Lanes 0 to LANES-1 and the next pass start at lane LANES, split into row segments
  logic [9:0]  row_end [SEGMENTS+1];
  logic        reach [SEGMENTS+1];
  logic [LANES-1:0] above [SEGMENTS];
  logic [4:0]  shift [SEGMENTS];
  logic [4:0]  row_index [SEGMENTS];
  logic [4:0]  next_row;
  logic [5:0]  next_length;
  logic [5:0]  next_rest;
  logic [4:0]  lane_count;

  assign sequence_last = sequence_left <= 9'(LANES);
  assign lane_count    = sequence_last ? 5'(sequence_left) : 5'(LANES);

  // Find where each row of the pass ends: row a + s - 1 ends before lane row_end[s], and because every row is
  // one pair shorter than the one before, the ends follow from rest and m alone.
  always_comb begin
    row_end[0] = '0;
    reach[0]   = 1'b1;
    for (int s = 1; s <= SEGMENTS; s++) begin
      row_end[s] = 10'(sequence_rest) + 10'((s - 1) * sequence_length) - 10'(s * (s - 1) / 2);
      reach[s]   = (s < SEGMENTS) && 6'(s) < sequence_length && row_end[s] <= 10'(LANES);
    end
  end

  // Flag the lanes in segment s or later, and the column shift of each segment
  always_comb begin
    above[0] = '1;
    shift[0] = 5'(selected - sequence_rest);
    for (int s = 1; s < SEGMENTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        above[s][l] = 6'(s) < sequence_length && row_end[s] <= 10'(l);
      end
      shift[s] = sequence_row + 5'(s + 1 + s * (s - 1) / 2) - 5'(sequence_rest) - 5'((s - 1) * sequence_length);
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      row_index[s] = rotated_list[s][sequence_row];
    end
  end

  // Start the next pass in the row that holds lane LANES
  always_comb begin
    next_row    = '0;
    next_length = '0;
    next_rest   = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (reach[s] && !reach[s+1]) begin
        next_row    = next_row | (sequence_row + 5'(s));
        next_length = next_length | (sequence_length - 6'(s));
        next_rest   = next_rest | 6'(row_end[s+1] - 10'(LANES));
      end
    end
  end

  assign queue_pop = advance && (!sequence_valid || sequence_last) && queue_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_valid <= 1'b0;
    end else if (advance) begin
      if (!sequence_valid || sequence_last)
        sequence_valid <= queue_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      sequence_row    <= '0;
      sequence_length <= selected - 6'd1;
      sequence_rest   <= selected - 6'd1;
      sequence_left   <= pair_total;
      sequence_base   <= 12'(queue_position[0]) * 12'd50;
    end else if (advance && sequence_valid && !sequence_last) begin
      sequence_row    <= next_row;
      sequence_length <= next_length;
      sequence_rest   <= next_rest;
      sequence_left   <= sequence_left - 9'(LANES);
    end
  end

  // ---------------------------------------------------------------------------
  // Segment stage: row boundaries in lane numbers and the row indices of the pass

  logic        segment_valid;
  logic        segment_last;
  logic [4:0]  segment_lanes;
  logic [11:0] segment_base;
  logic [LANES-1:0] segment_above [SEGMENTS];
  logic [4:0]  segment_shift [SEGMENTS];
  logic [4:0]  segment_row_index [SEGMENTS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      segment_valid <= 1'b0;
    else if (advance)
      segment_valid <= sequence_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      segment_last  <= sequence_last;
      segment_lanes <= lane_count;
      segment_base  <= sequence_base;
      for (int s = 0; s < SEGMENTS; s++) begin
        segment_above[s]     <= above[s];
        segment_shift[s]     <= shift[s];
        segment_row_index[s] <= row_index[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane stage: each lane finds its row segment, its column and the column's value index

  logic                lane_stage_valid;
  logic                lane_stage_last;
  logic [7:0]          lane_stage_word_base;
  logic [LANES-1:0]    lane_stage_valid_lanes;
  logic [4:0]          lane_stage_index [LANES];
  logic [SEGMENTS-1:0] lane_stage_segment [LANES];
  logic [3:0]          lane_stage_row_units [SEGMENTS];
  logic [5:0]          lane_stage_row_offset [SEGMENTS];
  logic [7:0]          lane_stage_row_value [SEGMENTS];

  logic [SEGMENTS-1:0] lane_segment [LANES];
  logic [4:0]          lane_shift [LANES];
  logic [9:0]          row_code [SEGMENTS];

  // Row starts rise with the segment, so each lane's flags form a thermometer and its edge is the lane's segment
  always_comb begin
    logic [SEGMENTS:0] lane_above;
    for (int l = 0; l < LANES; l++) begin
      lane_above[SEGMENTS] = 1'b0;
      for (int s = 0; s < SEGMENTS; s++) begin
        lane_above[s] = segment_above[s][l];
      end
      lane_shift[l] = '0;
      for (int s = 0; s < SEGMENTS; s++) begin
        lane_segment[l][s] = lane_above[s] & !lane_above[s+1];
        lane_shift[l]      = lane_shift[l] | (lane_segment[l][s] ? segment_shift[s] : 5'd0);
      end
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      row_code[s] = ROW_CODES[segment_row_index[s]*10 +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_stage_valid <= 1'b0;
    else if (advance)
      lane_stage_valid <= segment_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane_stage_last      <= segment_last;
      lane_stage_word_base <= segment_base[11:4];
      for (int l = 0; l < LANES; l++) begin
        lane_stage_valid_lanes[l] <= 5'(l) < segment_lanes;
        lane_stage_index[l]       <= rotated_list[l][lane_shift[l]];
        lane_stage_segment[l]     <= lane_segment[l];
      end
      for (int s = 0; s < SEGMENTS; s++) begin
        lane_stage_row_units[s]  <= row_code[s][3:0];
        lane_stage_row_offset[s] <= 6'(segment_base[3:0]) + row_code[s][9:4];
        lane_stage_row_value[s]  <= values[segment_row_index[s]*8 +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass stage: bank, word offset and nibble of each lane, with its two values

  logic [5:0] column_code [LANES];
  logic [3:0] row_units [LANES];
  logic [5:0] row_offset [LANES];
  logic [7:0] row_value [LANES];
  logic [4:0] units_sum [LANES];
  logic       units_carry [LANES];
  logic [6:0] position_low [LANES];
  logic [6:0] position_high [LANES];
  logic [6:0] position [LANES];

  // Both word positions are formed while the units carry settles, then one is picked
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      row_units[l]  = '0;
      row_offset[l] = '0;
      row_value[l]  = '0;
      for (int s = 0; s < SEGMENTS; s++) begin
        row_units[l]  = row_units[l] | (lane_stage_segment[l][s] ? lane_stage_row_units[s] : 4'd0);
        row_offset[l] = row_offset[l] | (lane_stage_segment[l][s] ? lane_stage_row_offset[s] : 6'd0);
        row_value[l]  = row_value[l] | (lane_stage_segment[l][s] ? lane_stage_row_value[s] : 8'd0);
      end
      column_code[l]   = COLUMN_CODES[lane_stage_index[l]*6 +: 6];
      units_sum[l]     = 5'(row_units[l]) + 5'(column_code[l][3:0]);
      units_carry[l]   = units_sum[l] >= 5'd10;
      position_low[l]  = 7'(row_offset[l]) + 7'(column_code[l][5:4]);
      position_high[l] = 7'(row_offset[l]) + 7'(column_code[l][5:4]) + 7'd1;
      position[l]      = units_carry[l] ? position_high[l] : position_low[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_valid <= 1'b0;
    else if (advance)
      pass_valid <= lane_stage_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pass_last       <= lane_stage_last;
      pass_word_base  <= lane_stage_word_base;
      pass_lane_valid <= lane_stage_valid_lanes;
      for (int l = 0; l < LANES; l++) begin
        pass_first[l*8 +: 8]       <= row_value[l];
        pass_second[l*8 +: 8]      <= values[lane_stage_index[l]*8 +: 8];
        pass_bank[l*4 +: 4]        <= units_carry[l] ? 4'(units_sum[l] - 5'd10) : 4'(units_sum[l]);
        pass_word_offset[l*3 +: 3] <= position[l][6:4];
        pass_nibble[l*4 +: 4]      <= position[l][3:0];
      end
    end
  end

endmodule
