// Back-end testbench: sequencing, lanes and scores with stand-ins for the block stream and pair path

module slice_ctrl_tb;

  localparam int LANES = 16;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = !clk;

  // Back end
  logic          word_valid;
  logic [1:0]    word_kind;
  logic [63:0]   word_data;
  logic          cfg_valid;
  logic [7:0]    cfg_addr;
  logic [31:0]   cfg_data;
  logic [479:0]  stage1_thresholds;
  logic [31:0]   stage2_threshold;
  logic          level_start;
  logic [10:0]   level_width;
  logic [10:0]   level_height;
  logic [10:0]   stripe_first;
  logic [8:0]    stripe_width;
  logic [4:0]    level_number;
  logic          level_last;
  logic [8:0]    valid_columns;
  logic [5:0]    row_words;
  logic [5:0]    window_columns;
  logic [6:0]    block_columns;
  logic [8:0]    block_rows;
  logic [8:0]    window_rows;
  logic          pixel_valid;
  logic [63:0]   pixel_data;
  logic          words_done;
  logic          w1_write_valid;
  logic          w1_write_macro;
  logic [7:0]    w1_write_address;
  logic          bank_load_valid;
  logic [11:0]   bank_load_index;
  logic [63:0]   load_data;
  logic          block_valid;
  logic          block_ready;
  logic [255:0]  block_values;
  logic [31:0]   block_mask;
  logic [16:0]   block_recip;
  logic [4:0]    block_exponent;
  logic [6:0]    block_column;
  logic [8:0]    block_row;
  logic          block_last;
  logic          pairs_load;
  logic          pairs_ready;
  logic          window_request;
  logic [6:0]    window_position;
  logic          window_accept;
  logic          window_done;
  logic [LANES-1:0]   lane_valid;
  logic [LANES*8-1:0] lane_first;
  logic [LANES*8-1:0] lane_second;
  logic [LANES*4-1:0] lane_weight;
  logic          stage1_valid;
  logic [6:0]    stage1_position;
  logic [255:0]  stage1_values;
  logic          stage1_push;
  logic [7:0]    stage1_word;
  logic [1:0]    stage1_entry;
  logic [3:0]    stage1_row;
  logic          stage1_first;
  logic          stage1_drop;
  logic          alive_valid;
  logic [6:0]    alive_position;
  logic          alive_flag;
  logic          probe_valid;
  logic [7:0]    probe_word;
  logic [1:0]    probe_entry;
  logic          probe_alive_valid;
  logic          probe_alive;
  logic          stage2_push;
  logic [7:0]    stage2_word;
  logic [1:0]    stage2_entry;
  logic          stage2_first;
  logic          stage2_last;
  logic [8:0]    stage2_row;
  logic [5:0]    stage2_column;
  logic          stage2_block;
  logic [16:0]   scale_recip;
  logic [4:0]    scale_exponent;
  logic          stage2_space;
  logic          stage2_scaled;
  logic          end_request;
  logic          end_taken;
  logic          score_idle;
  logic          det_valid;
  logic [63:0]   det_data;
  logic          det_ready;
  logic          busy;
  logic          sum_valid;
  logic          sum_stage;
  logic signed [29:0] window_sum;

  slice_ctrl #(.LANES(LANES)) u_ctrl (
    .clk (clk),
    .rst_n (rst_n),
    .word_valid (word_valid),
    .word_kind (word_kind),
    .word_data (word_data),
    .cfg_valid (cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .stage1_thresholds (stage1_thresholds),
    .stage2_threshold (stage2_threshold),
    .level_start (level_start),
    .level_width (level_width),
    .level_height (level_height),
    .stripe_first (stripe_first),
    .stripe_width (stripe_width),
    .level_number (level_number),
    .level_last (level_last),
    .valid_columns (valid_columns),
    .row_words (row_words),
    .window_columns (window_columns),
    .block_columns (block_columns),
    .block_rows (block_rows),
    .window_rows (window_rows),
    .pixel_valid (pixel_valid),
    .pixel_data (pixel_data),
    .words_done (words_done),
    .w1_write_valid (w1_write_valid),
    .w1_write_macro (w1_write_macro),
    .w1_write_address (w1_write_address),
    .bank_load_valid (bank_load_valid),
    .bank_load_index (bank_load_index),
    .load_data (load_data),
    .block_valid (block_valid),
    .block_ready (block_ready),
    .block_values (block_values),
    .block_recip (block_recip),
    .block_exponent (block_exponent),
    .block_column (block_column),
    .block_row (block_row),
    .block_last (block_last),
    .pairs_load (pairs_load),
    .pairs_ready (pairs_ready),
    .window_request (window_request),
    .window_position (window_position),
    .window_accept (window_accept),
    .window_done (window_done),
    .stage1_valid (stage1_valid),
    .stage1_position (stage1_position),
    .stage1_values (stage1_values),
    .stage1_push (stage1_push),
    .stage1_word (stage1_word),
    .stage1_entry (stage1_entry),
    .stage1_row (stage1_row),
    .stage1_first (stage1_first),
    .stage1_drop (stage1_drop),
    .alive_valid (alive_valid),
    .alive_position (alive_position),
    .alive_flag (alive_flag),
    .probe_valid (probe_valid),
    .probe_word (probe_word),
    .probe_entry (probe_entry),
    .probe_alive_valid (probe_alive_valid),
    .probe_alive (probe_alive),
    .stage2_push (stage2_push),
    .stage2_word (stage2_word),
    .stage2_entry (stage2_entry),
    .stage2_first (stage2_first),
    .stage2_last (stage2_last),
    .stage2_row (stage2_row),
    .stage2_column (stage2_column),
    .stage2_block (stage2_block),
    .scale_recip (scale_recip),
    .scale_exponent (scale_exponent),
    .stage2_space (stage2_space),
    .stage2_scaled (stage2_scaled),
    .end_request (end_request),
    .end_taken (end_taken),
    .score_idle (score_idle),
    .det_valid (det_valid),
    .busy (busy)
  );

  mac_array #(.LANES(LANES)) u_lanes (
    .clk (clk),
    .rst_n (rst_n),
    .w1_write_valid (w1_write_valid),
    .w1_write_macro (w1_write_macro),
    .w1_write_address (w1_write_address),
    .w1_write_data (load_data),
    .stage1_valid (stage1_valid),
    .stage1_position (stage1_position),
    .stage1_values (stage1_values),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .lane_second (lane_second),
    .lane_weight (lane_weight),
    .window_done (window_done),
    .sum_valid (sum_valid),
    .sum_stage (sum_stage),
    .window_sum (window_sum)
  );

  win_score #(.LANES(LANES)) u_scores (
    .clk (clk),
    .rst_n (rst_n),
    .stage1_thresholds (stage1_thresholds),
    .stage2_threshold (stage2_threshold),
    .level_number (level_number),
    .stage1_push (stage1_push),
    .stage1_word (stage1_word),
    .stage1_entry (stage1_entry),
    .stage1_row (stage1_row),
    .stage1_first (stage1_first),
    .stage1_drop (stage1_drop),
    .stage1_position (stage1_position),
    .sum_valid (sum_valid),
    .sum_stage (sum_stage),
    .window_sum (window_sum),
    .alive_valid (alive_valid),
    .alive_position (alive_position),
    .alive_flag (alive_flag),
    .probe_valid (probe_valid),
    .probe_word (probe_word),
    .probe_entry (probe_entry),
    .probe_alive_valid (probe_alive_valid),
    .probe_alive (probe_alive),
    .stage2_push (stage2_push),
    .stage2_word (stage2_word),
    .stage2_entry (stage2_entry),
    .stage2_first (stage2_first),
    .stage2_last (stage2_last),
    .stage2_row (stage2_row),
    .stage2_column (stage2_column),
    .stage2_block (stage2_block),
    .block_recip (scale_recip),
    .block_exponent (scale_exponent),
    .stage2_space (stage2_space),
    .stage2_scaled (stage2_scaled),
    .end_request (end_request),
    .end_taken (end_taken),
    .idle (score_idle),
    .det_valid (det_valid),
    .det_data (det_data),
    .det_ready (det_ready)
  );

  int errors = 0;
  int cycle = 0;
  int random_state = 3;
  bit workload_mode = 1'b0;

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  // Stage-2 weight banks, captured from the load port

  logic [63:0] banks [10][256];

  always @(posedge clk) begin
    if (bank_load_valid && bank_load_index[11:8] < 4'd10)
      banks[bank_load_index[11:8]][bank_load_index[7:0]] <= load_data;
  end

  function automatic int stage2_weight(input int position, input int pair);
    int bank;
    int index;
    logic [63:0] word;
    bank  = pair % 10;
    index = 50 * position + pair / 10;
    word  = banks[bank][index / 16];
    return int'($signed(word[4 * (index % 16) +: 4]));
  endfunction

  // Block stream stand-in

  logic [255:0] queue_values [$];
  logic [31:0]  queue_mask [$];
  logic [16:0]  queue_recip [$];
  logic [4:0]   queue_exponent [$];
  logic [6:0]   queue_column [$];
  logic [8:0]   queue_row [$];
  logic         queue_last [$];
  int           blocks_taken = 0;
  int           level_blocks_left = 0;
  int           done_delay = -1;
  int           previous_take = 0;
  bit           previous_interior = 1'b0;
  int           interior_cycles = 0;
  int           interior_blocks = 0;

  always @(negedge clk) begin
    block_valid = queue_values.size() != 0 && (workload_mode || next_random(8) != 0 || block_valid);
    if (queue_values.size() != 0) begin
      block_values   = queue_values[0];
      block_mask     = queue_mask[0];
      block_recip    = queue_recip[0];
      block_exponent = queue_exponent[0];
      block_column   = queue_column[0];
      block_row      = queue_row[0];
      block_last     = queue_last[0];
    end
  end

  always @(posedge clk) begin
    if (rst_n && block_valid && block_ready) begin
      void'(queue_values.pop_front());
      void'(queue_mask.pop_front());
      void'(queue_recip.pop_front());
      void'(queue_exponent.pop_front());
      void'(queue_column.pop_front());
      void'(queue_row.pop_front());
      void'(queue_last.pop_front());
      blocks_taken++;
      level_blocks_left--;
      if (workload_mode && previous_interior) begin
        interior_cycles += cycle - previous_take;
        interior_blocks++;
      end
      previous_take     = cycle;
      previous_interior = block_row >= 9'd14 && block_row < window_rows &&
                          block_column >= 7'd4 && block_column < {1'b0, window_columns};
      if (level_blocks_left == 0)
        done_delay = 30;
    end
  end

  // Every word of the level is in once the last block has gone plus a little
  always @(posedge clk) begin
    if (!rst_n || level_start) begin
      words_done <= 1'b0;
    end else if (done_delay == 0) begin
      words_done <= 1'b1;
      done_delay = -1;
    end else if (done_delay > 0) begin
      done_delay = done_delay - 1;
    end
  end

  // Pair path stand-in

  int   selected [32];
  int   selected_count;
  int   pair_first [496];
  int   pair_second [496];
  int   pair_index [496];
  int   pair_total;
  int   ready_delay;
  int   request_queue [$];
  int   request_time [$];
  int   emit_position = -1;
  int   emit_next = 0;
  logic [255:0] pair_values;
  int   pass_lanes [$];

  always @(posedge clk) cycle++;

  always @(posedge clk) begin
    if (!rst_n) begin
      pairs_ready <= 1'b0;
    end else if (pairs_load) begin
      pair_values = block_values;
      selected_count = 0;
      for (int v = 0; v < 32; v++) begin
        if (block_mask[v]) begin
          selected[selected_count] = v;
          selected_count++;
        end
      end
      pair_total = 0;
      for (int i = 0; i < selected_count; i++) begin
        for (int j = i + 1; j < selected_count; j++) begin
          pair_first[pair_total]  = selected[i];
          pair_second[pair_total] = selected[j];
          pair_index[pair_total]  = selected[i] * (63 - selected[i]) / 2 + selected[j] - selected[i] - 1;
          pair_total++;
        end
      end
      pairs_ready <= 1'b0;
      ready_delay = 2 + next_random(20);
    end else if (ready_delay > 0) begin
      ready_delay = ready_delay - 1;
      if (ready_delay == 0)
        pairs_ready <= 1'b1;
    end
  end

  always @(negedge clk) begin
    window_accept = workload_mode ? 1'b1 : next_random(4) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && window_request && window_accept) begin
      if (!pairs_ready) begin
        $display("ERROR: window request before pairs_ready");
        errors++;
      end
      request_queue.push_back(int'(window_position));
      request_time.push_back(cycle + 2);
    end
  end

  // Emit each window's pairs in passes, a pass split over bank cycles
  always @(negedge clk) begin
    lane_valid  = '0;
    window_done = 1'b0;
    lane_first  = 'x;
    lane_second = 'x;
    lane_weight = 'x;
    if (emit_position < 0 && request_queue.size() != 0 && request_time[0] <= cycle) begin
      emit_position = request_queue.pop_front();
      void'(request_time.pop_front());
      emit_next = 0;
      pass_lanes.delete();
    end
    if (emit_position >= 0) begin
      if (pair_total == 0) begin
        window_done = 1'b1;
        emit_position = -1;
      end else if (!workload_mode && next_random(6) == 0) begin
        // Stall cycle with no lane valid
      end else begin
        int pass_start;
        int pass_end;
        if (pass_lanes.size() == 0) begin
          pass_start = emit_next;
          pass_end = (emit_next + LANES < pair_total) ? emit_next + LANES : pair_total;
          for (int pair = pass_start; pair < pass_end; pair++) begin
            pass_lanes.push_back(pair);
          end
          emit_next = pass_end;
        end

        // Serve part of the pass in this bank cycle, about two cycles a full pass
        begin
          int count;
          count = workload_mode ? 8 : 1 + next_random(LANES);
          while (count > 0 && pass_lanes.size() != 0) begin
            int pair;
            int lane;
            pair = pass_lanes.pop_front();
            lane = pair % LANES;
            lane_valid[lane] = 1'b1;
            lane_first[8*lane +: 8]  = pair_values[8*pair_first[pair] +: 8];
            lane_second[8*lane +: 8] = pair_values[8*pair_second[pair] +: 8];
            lane_weight[4*lane +: 4] = 4'(stage2_weight(emit_position, pair_index[pair]));
            count--;
          end
        end
        if (pass_lanes.size() == 0 && emit_next == pair_total) begin
          window_done = 1'b1;
          emit_position = -1;
        end
      end
    end
  end

  // Records

  logic [63:0] expected [$];
  int          records_seen = 0;

  always @(negedge clk) begin
    det_ready = workload_mode ? 1'b1 : next_random(3) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && det_valid && det_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected record %h", det_data);
        errors++;
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (det_data !== want) begin
          $display("ERROR: record %h, expected %h", det_data, want);
          errors++;
        end
      end
      records_seen++;
    end
  end

  // Every record and every block comes out in time
  initial begin
    #40000000;
    $display("ERROR: slice_ctrl_tb timed out with %0d records outstanding", expected.size());
    $display("BENCH FAIL");
    $finish;
  end

  // Stimulus from the case file

  initial begin
    string case_name;
    string path;
    string header_line;
    int file;
    int op;
    int start_cycle;
    int start_blocks;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "back_end";
    path = {"tests/cases/unit/slice_ctrl/", case_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: can't open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    void'($fgets(header_line, file));
    $display("slice_ctrl_tb: back end with stand-ins for the block stream and pair path, case %s", path);

    rst_n      = 1'b0;
    word_valid = 1'b0;
    cfg_valid  = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    while ($fscanf(file, "%h", op) == 1) begin
      case (op)
        0: begin
          int kind;
          logic [63:0] data;
          void'($fscanf(file, "%h %h", kind, data));
          word_valid = 1'b1;
          word_kind  = 2'(kind);
          word_data  = data;
          if (kind == 1) begin
            level_blocks_left = 0;
            done_delay = -1;
          end
          @(negedge clk);
          word_valid = 1'b0;
        end
        1: begin
          int address;
          logic [31:0] data;
          void'($fscanf(file, "%h %h", address, data));
          cfg_valid = 1'b1;
          cfg_addr  = 8'(address);
          cfg_data  = data;
          @(negedge clk);
          cfg_valid = 1'b0;
        end
        2: begin
          int column;
          int row;
          int last;
          int recip;
          int exponent;
          logic [31:0] mask;
          logic [255:0] values;
          void'($fscanf(file, "%h %h %h %h %h %h %h", column, row, last, recip, exponent, mask, values));
          queue_values.push_back(values);
          queue_mask.push_back(mask);
          queue_recip.push_back(17'(recip));
          queue_exponent.push_back(5'(exponent));
          queue_column.push_back(7'(column));
          queue_row.push_back(9'(row));
          queue_last.push_back(last[0]);
          level_blocks_left++;
        end
        3: begin
          logic [63:0] record;
          void'($fscanf(file, "%h", record));
          expected.push_back(record);
        end
        4: begin
          int unused;
          void'($fscanf(file, "%h", unused));
          if (level_blocks_left == 0 && done_delay < 0)
            done_delay = 5;
          wait (expected.size() == 0);
          @(negedge clk);
          if (busy) begin
            $display("ERROR: busy after the end-of-level record");
            errors++;
          end
          $display("slice_ctrl_tb: level %0d ended, %0d blocks, %0d records so far", level_number, blocks_taken,
                   records_seen);
        end
        5: begin
          int start;
          void'($fscanf(file, "%h", start));
          if (start != 0) begin
            workload_mode = 1'b1;
            start_cycle   = cycle;
            start_blocks  = blocks_taken;
          end else begin
            workload_mode = 1'b0;
            $display("FIGURE block_cycles %0.1f", real'(cycle - start_cycle) / real'(blocks_taken - start_blocks));
            $display("FIGURE interior_block_cycles %0.1f over %0d blocks with 75 window positions",
                     real'(interior_cycles) / real'(interior_blocks), interior_blocks);
          end
        end
        default: begin
          $display("ERROR: unknown line %0d in %s", op, path);
          errors++;
        end
      endcase
    end
    $fclose(file);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
