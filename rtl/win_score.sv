// Running scores, drop, decision and records

module win_score #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // Thresholds and level
  input  logic [479:0]       stage1_thresholds,
  input  logic [31:0]        stage2_threshold,
  input  logic [4:0]         level_number,

  // Stage-1 windows, in issue order
  input  logic               stage1_push,
  input  logic [7:0]         stage1_word,
  input  logic [1:0]         stage1_entry,
  input  logic [3:0]         stage1_row,
  input  logic               stage1_first,
  input  logic               stage1_drop,
  input  logic [6:0]         stage1_position,

  // Window sums from the lanes
  input  logic               sum_valid,
  input  logic               sum_stage,
  input  logic signed [29:0] window_sum,

  // Stage-1 outcome
  output logic               alive_valid,
  output logic [6:0]         alive_position,
  output logic               alive_flag,

  // Alive flags read ahead for the next block
  input  logic               probe_valid,
  input  logic [7:0]         probe_word,
  input  logic [1:0]         probe_entry,
  output logic               probe_alive_valid,
  output logic               probe_alive,

  // Stage-2 windows, in request order
  input  logic               stage2_push,
  input  logic [7:0]         stage2_word,
  input  logic [1:0]         stage2_entry,
  input  logic               stage2_first,
  input  logic               stage2_last,
  input  logic [8:0]         stage2_row,
  input  logic [5:0]         stage2_column,
  input  logic               stage2_block,
  input  logic [16:0]        block_recip,
  input  logic [4:0]         block_exponent,
  output logic               stage2_space,
  output logic               stage2_scaled,

  // Records
  input  logic               end_request,
  output logic               end_taken,
  output logic               idle,
  output logic               det_valid,
  output logic [63:0]        det_data,
  input  logic               det_ready
);

  localparam int STAGE1_LANES = (LANES < 16) ? LANES : 16;
  localparam int SPACING = (32 + STAGE1_LANES - 1) / STAGE1_LANES;
  localparam int STAGE1_WRITE_DELAY = (3 % SPACING != 0) ? 3 : 4;
  localparam int STAGE1_DEPTH = 8;
  localparam int STAGE2_DEPTH = 4;
  localparam int SCALE_WIDTH = 46;
  localparam int TERM_WIDTH = 24;

  // Count the rows left after some levels of 3:2 compression
  function automatic int rows_after(input int operands, input int levels);
    int count;
    count = operands;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(input int operands);
    int depth;
    depth = 0;
    while (rows_after(operands, depth) > 2) begin
      depth = depth + 1;
    end
    return depth;
  endfunction

  localparam int SCALE_LEVELS = tree_depth(17);

  // Stage 1

  // Queue the issued windows until their sums arrive
  logic [7:0] queue1_word     [STAGE1_DEPTH];
  logic [1:0] queue1_entry    [STAGE1_DEPTH];
  logic [3:0] queue1_row      [STAGE1_DEPTH];
  logic       queue1_first    [STAGE1_DEPTH];
  logic       queue1_drop     [STAGE1_DEPTH];
  logic [6:0] queue1_position [STAGE1_DEPTH];
  logic [2:0] queue1_write;
  logic [2:0] queue1_read;
  logic [3:0] queue1_count;
  logic       stage1_pop;

  assign stage1_pop = sum_valid & !sum_stage;

  always_ff @(posedge clk) begin
    if (stage1_push) begin
      queue1_word[queue1_write]     <= stage1_word;
      queue1_entry[queue1_write]    <= stage1_entry;
      queue1_row[queue1_write]      <= stage1_row;
      queue1_first[queue1_write]    <= stage1_first;
      queue1_drop[queue1_write]     <= stage1_drop;
      queue1_position[queue1_write] <= stage1_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue1_write <= '0;
      queue1_read  <= '0;
      queue1_count <= '0;
    end else begin
      if (stage1_push)
        queue1_write <= queue1_write + 3'd1;
      if (stage1_pop)
        queue1_read <= queue1_read + 3'd1;
      queue1_count <= queue1_count + {3'd0, stage1_push} - {3'd0, stage1_pop};
    end
  end

  // Read the score word as the sum arrives
  logic         read1_valid;
  logic [7:0]   read1_word;
  logic [1:0]   read1_entry;
  logic         read1_first;
  logic         read1_drop;
  logic [6:0]   read1_position;
  logic [30:0]  read1_sum;
  logic [31:0]  read1_threshold;

  logic         merge1_valid;
  logic [7:0]   merge1_word;
  logic [1:0]   merge1_entry;
  logic         merge1_drop;
  logic [6:0]   merge1_position;
  logic [30:0]  merge1_sum;
  logic [32:0]  merge1_margin;
  logic [127:0] merge1_base;
  logic [31:0]  merge1_old;
  logic         bypass1;
  logic [127:0] base1;

  logic         write1_valid;
  logic [7:0]   write1_word;
  logic [127:0] write1_data;
  logic         write1_held;
  logic         store1_valid;
  logic [7:0]   store1_word;
  logic [127:0] store1_data;
  logic [127:0] score1_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read1_valid <= 1'b0;
    else
      read1_valid <= stage1_pop;
  end

  always_ff @(posedge clk) begin
    if (stage1_pop) begin
      read1_word      <= queue1_word[queue1_read];
      read1_entry     <= queue1_entry[queue1_read];
      read1_first     <= queue1_first[queue1_read];
      read1_drop      <= queue1_drop[queue1_read];
      read1_position  <= queue1_position[queue1_read];
      read1_sum       <= 31'(window_sum);
      read1_threshold <= stage1_thresholds[32*queue1_row[queue1_read] +: 32];
    end
  end

  // Form the margin to the threshold and pick the old entry a cycle ahead of the merge
  // The previous window's word is still in the write register and newer than the macro's.
  assign bypass1 = write1_held & (write1_word == read1_word);
  assign base1   = bypass1 ? write1_data : score1_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge1_valid <= 1'b0;
    else
      merge1_valid <= read1_valid;
  end

  always_ff @(posedge clk) begin
    merge1_word     <= read1_word;
    merge1_entry    <= read1_entry;
    merge1_drop     <= read1_drop;
    merge1_position <= read1_position;
    merge1_sum      <= read1_sum;
    merge1_margin   <= 33'($signed(read1_sum)) - 33'($signed(read1_threshold));
    merge1_base     <= base1;
    merge1_old      <= read1_first ? 32'h8000_0000 : base1[32*read1_entry +: 32];
  end

  // Merge the sum into its entry and apply the drop
  logic [30:0]  new1_score;
  logic [32:0]  below1;
  logic         new1_alive;
  logic [127:0] merged1;

  always_comb begin
    new1_score = merge1_old[30:0] + merge1_sum;
    below1     = 33'($signed(merge1_old[30:0])) + merge1_margin;
    new1_alive = merge1_old[31] & !(merge1_drop & below1[32]);
    merged1    = merge1_base;
    for (int entry = 0; entry < 4; entry++) begin
      if (merge1_entry == 2'(entry))
        merged1[32*entry +: 32] = {new1_alive, new1_score};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write1_valid <= 1'b0;
      write1_held  <= 1'b0;
      alive_valid  <= 1'b0;
    end else begin
      write1_valid <= merge1_valid;
      write1_held  <= write1_held | merge1_valid;
      alive_valid  <= merge1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge1_valid) begin
      write1_word    <= merge1_word;
      write1_data    <= merged1;
      alive_position <= merge1_position;
      alive_flag     <= new1_alive;
    end
  end

  // Delay the write where the window spacing would put it on a read
  if (STAGE1_WRITE_DELAY == 4) begin : g_store_late
    always_ff @(posedge clk) begin
      if (!rst_n)
        store1_valid <= 1'b0;
      else
        store1_valid <= write1_valid;
    end

    always_ff @(posedge clk) begin
      store1_word <= write1_word;
      store1_data <= write1_data;
    end
  end else begin : g_store_now
    assign store1_valid = write1_valid;
    assign store1_word  = write1_word;
    assign store1_data  = write1_data;
  end

  sram_256x128 u_stage1_scores (
    .clk        (clk),
    .enable     (stage1_pop | store1_valid | probe_valid),
    .write      (store1_valid),
    .address    (store1_valid ? store1_word : stage1_pop ? queue1_word[queue1_read] : probe_word),
    .write_data (store1_data),
    .read_data  (score1_read)
  );

  // Return the alive flag of a prefetched entry
  logic       probe_read;
  logic [1:0] probe_read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_read        <= 1'b0;
      probe_alive_valid <= 1'b0;
    end else begin
      probe_read        <= probe_valid;
      probe_alive_valid <= probe_read;
    end
  end

  always_ff @(posedge clk) begin
    probe_read_entry <= probe_entry;
    probe_alive      <= score1_read[32*probe_read_entry+31];
  end

  // Stage 2

  // Queue the requested windows until their terms are read
  logic [7:0]            queue2_word   [STAGE2_DEPTH];
  logic [1:0]            queue2_entry  [STAGE2_DEPTH];
  logic                  queue2_first  [STAGE2_DEPTH];
  logic                  queue2_last   [STAGE2_DEPTH];
  logic [8:0]            queue2_row    [STAGE2_DEPTH];
  logic [5:0]            queue2_column [STAGE2_DEPTH];
  logic [TERM_WIDTH-1:0] queue2_term   [STAGE2_DEPTH];
  logic                  queue2_ready  [STAGE2_DEPTH];
  logic [1:0]            queue2_write;
  logic [1:0]            queue2_done;
  logic [1:0]            queue2_read;
  logic [2:0]            queue2_count;
  logic [2:0]            queue2_unscaled;
  logic                  term_valid;
  logic [TERM_WIDTH-1:0] term_value;
  logic                  stage2_pop;

  assign stage2_space  = queue2_count < 3'(STAGE2_DEPTH);
  assign stage2_scaled = queue2_unscaled == 3'd0;

  always_ff @(posedge clk) begin
    if (stage2_push) begin
      queue2_word[queue2_write]   <= stage2_word;
      queue2_entry[queue2_write]  <= stage2_entry;
      queue2_first[queue2_write]  <= stage2_first;
      queue2_last[queue2_write]   <= stage2_last;
      queue2_row[queue2_write]    <= stage2_row;
      queue2_column[queue2_write] <= stage2_column;
    end
    if (term_valid)
      queue2_term[queue2_done] <= term_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGE2_DEPTH; index++) begin
        queue2_ready[index] <= 1'b0;
      end
      queue2_write    <= '0;
      queue2_done     <= '0;
      queue2_read     <= '0;
      queue2_count    <= '0;
      queue2_unscaled <= '0;
    end else begin
      if (stage2_push)
        queue2_ready[queue2_write] <= 1'b0;
      if (term_valid)
        queue2_ready[queue2_done] <= 1'b1;
      if (stage2_push)
        queue2_write <= queue2_write + 2'd1;
      if (term_valid)
        queue2_done <= queue2_done + 2'd1;
      if (stage2_pop)
        queue2_read <= queue2_read + 2'd1;
      queue2_count    <= queue2_count + {2'd0, stage2_push} - {2'd0, stage2_pop};
      queue2_unscaled <= queue2_unscaled + {2'd0, stage2_push} - {2'd0, term_valid};
    end
  end

  // Hold the block's reciprocal for its stage-2 windows
  logic [16:0] recip;
  logic [4:0]  exponent;

  always_ff @(posedge clk) begin
    if (stage2_push && stage2_block) begin
      recip    <= block_recip;
      exponent <= block_exponent;
    end
  end

  // Capture S2 next to the scaling, away from the lanes
  logic                   scale_input_valid;
  logic signed [29:0]     scale_input;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scale_input_valid <= 1'b0;
    else
      scale_input_valid <= sum_valid & sum_stage;
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_stage)
      scale_input <= window_sum;
  end

  // Scale A: S2 x X in carry-save form
  logic                   scale_valid;
  logic [SCALE_WIDTH-1:0] scale_rows [SCALE_LEVELS+1][17] /* verilator split_var */;
  logic [SCALE_WIDTH-1:0] scale_sum;
  logic [SCALE_WIDTH-1:0] scale_carry;

  for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_scale_partial
    assign scale_rows[0][bit_index] = recip[bit_index] ? (SCALE_WIDTH'(scale_input) << bit_index) : '0;
  end

  for (genvar level = 0; level < SCALE_LEVELS; level++) begin : g_scale_tree
    localparam int COUNT = rows_after(17, level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(17, level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [SCALE_WIDTH-1:0] a;
      logic [SCALE_WIDTH-1:0] b;
      logic [SCALE_WIDTH-1:0] c;
      assign a = scale_rows[level][3*group];
      assign b = scale_rows[level][3*group+1];
      assign c = scale_rows[level][3*group+2];
      assign scale_rows[level+1][2*group]   = a ^ b ^ c;
      assign scale_rows[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 0; row < COUNT % 3; row++) begin : g_pass
      assign scale_rows[level+1][2*GROUPS+row] = scale_rows[level][3*GROUPS+row];
    end

    for (genvar row = NEXT; row < 17; row++) begin : g_unused
      assign scale_rows[level+1][row] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scale_valid <= 1'b0;
    else
      scale_valid <= scale_input_valid;
  end

  always_ff @(posedge clk) begin
    scale_sum   <= scale_rows[SCALE_LEVELS][0];
    scale_carry <= scale_rows[SCALE_LEVELS][1];
  end

  // Scale B: final add and the shift by e + 4
  logic signed [SCALE_WIDTH-1:0] scale_product;

  assign scale_product = $signed(scale_sum + scale_carry);
  assign term_valid    = scale_valid;
  assign term_value    = TERM_WIDTH'(scale_product >>> (exponent + 5'd4));

  // Read the score word of the oldest scaled window
  // A read waits one cycle after a read and never falls on the write three cycles after one,
  // so only the previous window's word can be newer than the macro's.
  logic         read2_history [3];
  logic         record_free;
  logic         read2_valid;
  logic [7:0]   read2_word;
  logic [1:0]   read2_entry;
  logic         read2_first;
  logic         read2_last;
  logic [8:0]   read2_row;
  logic [5:0]   read2_column;
  logic [TERM_WIDTH-1:0] read2_term;

  logic         merge2_valid;
  logic [1:0]   merge2_entry;
  logic         merge2_last;
  logic [8:0]   merge2_row;
  logic [5:0]   merge2_column;
  logic [TERM_WIDTH-1:0] merge2_term;
  logic [7:0]   merge2_word;
  logic [127:0] merge2_base;
  logic [31:0]  merge2_old;
  logic         bypass2;
  logic [127:0] base2;

  logic         write2_valid;
  logic         write2_held;
  logic [7:0]   write2_word;
  logic [127:0] write2_data;
  logic [127:0] score2_read;

  logic         record_valid;
  logic [31:0]  record_score;
  logic [8:0]   record_row;
  logic [5:0]   record_column;

  assign record_free = !det_valid & !(read2_valid & read2_last) & !(merge2_valid & merge2_last) & !record_valid;
  assign stage2_pop  = (queue2_count != 3'd0) & queue2_ready[queue2_read] & !read2_history[0] & !read2_history[2] &
                       (!queue2_last[queue2_read] | record_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read2_history[0] <= 1'b0;
      read2_history[1] <= 1'b0;
      read2_history[2] <= 1'b0;
      read2_valid      <= 1'b0;
    end else begin
      read2_history[0] <= stage2_pop;
      read2_history[1] <= read2_history[0];
      read2_history[2] <= read2_history[1];
      read2_valid      <= stage2_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_pop) begin
      read2_word   <= queue2_word[queue2_read];
      read2_entry  <= queue2_entry[queue2_read];
      read2_first  <= queue2_first[queue2_read];
      read2_last   <= queue2_last[queue2_read];
      read2_row    <= queue2_row[queue2_read];
      read2_column <= queue2_column[queue2_read];
      read2_term   <= queue2_term[queue2_read];
    end
  end

  // Pick the old entry a cycle ahead of the merge, from the previous write where it is newer
  assign bypass2 = write2_held & (write2_word == read2_word);
  assign base2   = bypass2 ? write2_data : score2_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge2_valid <= 1'b0;
    else
      merge2_valid <= read2_valid;
  end

  always_ff @(posedge clk) begin
    merge2_word   <= read2_word;
    merge2_entry  <= read2_entry;
    merge2_last   <= read2_last;
    merge2_row    <= read2_row;
    merge2_column <= read2_column;
    merge2_term   <= read2_term;
    merge2_base   <= base2;
    merge2_old    <= read2_first ? 32'd0 : base2[32*read2_entry +: 32];
  end

  // Add the term into its entry
  logic [31:0]  new2;
  logic [127:0] merged2;

  always_comb begin
    new2    = merge2_old + 32'($signed(merge2_term));
    merged2 = merge2_base;
    for (int entry = 0; entry < 4; entry++) begin
      if (merge2_entry == 2'(entry))
        merged2[32*entry +: 32] = new2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write2_valid <= 1'b0;
      write2_held  <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      write2_valid <= merge2_valid;
      write2_held  <= write2_held | merge2_valid;
      record_valid <= merge2_valid & merge2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (merge2_valid) begin
      write2_word   <= merge2_word;
      write2_data   <= merged2;
      record_score  <= new2;
      record_row    <= merge2_row;
      record_column <= merge2_column;
    end
  end

  sram_256x128 u_stage2_scores (
    .clk        (clk),
    .enable     (stage2_pop | write2_valid),
    .write      (write2_valid),
    .address    (write2_valid ? write2_word : queue2_word[queue2_read]),
    .write_data (write2_data),
    .read_data  (score2_read)
  );

  // Records

  logic detected;

  assign detected  = record_valid & ($signed(record_score) >= $signed(stage2_threshold));
  assign end_taken = det_valid & det_ready & (det_data[63:61] == 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n)
      det_valid <= 1'b0;
    else if (detected || end_request)
      det_valid <= 1'b1;
    else if (det_ready)
      det_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (detected)
      det_data <= {3'd1, level_number, 4'd0, record_column, 2'd0, 1'b0, record_row, 2'd0, record_score};
    else if (end_request)
      det_data <= {3'd2, level_number, 56'd0};
  end

  assign idle = (queue1_count == 4'd0) & !read1_valid & !merge1_valid & !write1_valid & !store1_valid &
                (queue2_count == 3'd0) & !scale_input_valid & !scale_valid & !read2_valid & !merge2_valid & !write2_valid &
                !record_valid;

  // Enable the checks once the reset has been seen
  // From a random initial state rst_n itself is random until the reset synchroniser has been flushed.
  // The register feeds the assertions alone, so synthesis drops it and the netlist does not change.
  logic reset_seen = 1'b0;
  logic check_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  assign check_enable = reset_seen && rst_n;

  // Check the port rules of the score macros
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(stage1_pop && store1_valid));
      assert (!(probe_valid && (stage1_pop || store1_valid)));
      assert (!(stage1_pop && queue1_count == 4'd0));
      assert (!(stage1_push && queue1_count == 4'(STAGE1_DEPTH)));
      assert (!(stage2_push && !stage2_space));
      assert (!(term_valid && queue2_unscaled == 3'd0));
      assert (!(end_request && (det_valid || detected)));
    end
  end

endmodule
