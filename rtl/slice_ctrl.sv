// Slice sequencing

module slice_ctrl #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst_n,

  // Slice input register
  input  logic          word_valid,
  input  logic [1:0]    word_kind,
  input  logic [63:0]   word_data,

  // Threshold writes
  input  logic          cfg_valid,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_data,
  output logic [479:0]  stage1_thresholds,
  output logic [31:0]   stage2_threshold,

  // Level geometry
  output logic          level_start,
  output logic [10:0]   level_width,
  output logic [10:0]   level_height,
  output logic [10:0]   stripe_first,
  output logic [8:0]    stripe_width,
  output logic [4:0]    level_number,
  output logic          level_last,
  output logic [8:0]    valid_columns,
  output logic [5:0]    row_words,
  output logic [5:0]    window_columns,
  output logic [6:0]    block_columns,
  output logic [8:0]    block_rows,
  output logic [8:0]    window_rows,

  // Pixel words
  output logic          pixel_valid,
  output logic [63:0]   pixel_data,
  input  logic          words_done,

  // Weight loads
  output logic          w1_write_valid,
  output logic          w1_write_macro,
  output logic [7:0]    w1_write_address,
  output logic          bank_load_valid,
  output logic [11:0]   bank_load_index,
  output logic [63:0]   load_data,

  // Block stream
  input  logic          block_valid,
  output logic          block_ready,
  input  logic [255:0]  block_values,
  input  logic [16:0]   block_recip,
  input  logic [4:0]    block_exponent,
  input  logic [6:0]    block_column,
  input  logic [8:0]    block_row,
  input  logic          block_last,

  // Stage-2 operand path
  output logic          pairs_load,
  input  logic          pairs_ready,
  output logic          window_request,
  output logic [6:0]    window_position,
  input  logic          window_accept,
  input  logic          window_done,

  // Lanes
  output logic          stage1_valid,
  output logic [6:0]    stage1_position,
  output logic [255:0]  stage1_values,

  // Scores
  output logic          stage1_push,
  output logic [7:0]    stage1_word,
  output logic [1:0]    stage1_entry,
  output logic [3:0]    stage1_row,
  output logic          stage1_first,
  output logic          stage1_drop,
  input  logic          alive_valid,
  input  logic [6:0]    alive_position,
  input  logic          alive_flag,
  output logic          probe_valid,
  output logic [7:0]    probe_word,
  output logic [1:0]    probe_entry,
  input  logic          probe_alive_valid,
  input  logic          probe_alive,
  output logic          stage2_push,
  output logic [7:0]    stage2_word,
  output logic [1:0]    stage2_entry,
  output logic          stage2_first,
  output logic          stage2_last,
  output logic [8:0]    stage2_row,
  output logic [5:0]    stage2_column,
  output logic          stage2_block,
  output logic [16:0]   scale_recip,
  output logic [4:0]    scale_exponent,
  input  logic          stage2_space,
  input  logic          stage2_scaled,
  output logic          end_request,
  input  logic          end_taken,
  input  logic          score_idle,
  input  logic          det_valid,

  output logic          busy
);

  localparam int STAGE1_LANES = (LANES < 16) ? LANES : 16;
  localparam int SPACING = (32 + STAGE1_LANES - 1) / STAGE1_LANES;

  // Keep the lowest set bit, with a prefix OR rather than a carry chain
  function automatic logic [74:0] lowest_set(input logic [74:0] bits);
    logic [74:0] seen;
    seen = bits;
    for (int shift = 1; shift < 75; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return bits & ~(seen << 1);
  endfunction

  // Input words

  logic is_pixels;
  logic is_header;
  logic is_load;
  logic is_data;
  logic level_active;

  assign is_pixels = word_valid & (word_kind == 2'd0);
  assign is_header = word_valid & (word_kind == 2'd1);
  assign is_load   = word_valid & (word_kind == 2'd2);
  assign is_data   = word_valid & (word_kind == 2'd3);

  assign pixel_valid = is_pixels & level_active;
  assign pixel_data  = word_data;

  // Level geometry

  // Decode the slice level header in its own cycle
  // The first pixel word may follow the header at once, so every field is ready a cycle later.
  logic [10:0] header_width;
  logic [10:0] header_height;
  logic [8:0]  header_stripe;
  logic [10:0] header_first;
  logic signed [12:0] room;
  logic signed [12:0] window_room;
  logic        owns_window;
  logic [8:0]  stripe_span;
  logic [8:0]  columns_next;
  logic [10:0] windows_fit;
  logic [5:0]  windows_next;
  logic [8:0]  words_level;
  logic [8:0]  words_stripe;
  logic [5:0]  words_next;

  assign header_width  = word_data[10:0];
  assign header_height = word_data[26:16];
  assign header_stripe = word_data[50:42];
  assign header_first  = word_data[61:51];

  always_comb begin
    room         = $signed({2'b00, header_width}) - $signed({2'b00, header_first});
    window_room  = room - 13'sd20;
    owns_window  = (room >= 13'sd24) && (header_height >= 11'd64);
    stripe_span  = header_stripe + 9'd24;
    columns_next = (room <= 13'sd0) ? 9'd0 :
                   (room > $signed({4'd0, stripe_span})) ? stripe_span : room[8:0];
    windows_fit  = window_room[12:2];
    windows_next = (windows_fit > {4'd0, header_stripe[8:2]}) ? header_stripe[7:2] : windows_fit[5:0];
    words_level  = 9'((header_width + 11'd7) >> 3) - {1'b0, header_first[10:3]};
    words_stripe = {3'd0, header_stripe[8:3]} + 9'd3;
    words_next   = (words_level < words_stripe) ? words_level[5:0] : words_stripe[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_start    <= 1'b0;
      level_width    <= '0;
      level_height   <= '0;
      stripe_first   <= '0;
      stripe_width   <= '0;
      level_number   <= '0;
      level_last     <= 1'b0;
      valid_columns  <= '0;
      row_words      <= '0;
      window_columns <= '0;
      block_columns  <= '0;
      block_rows     <= '0;
      window_rows    <= '0;
    end else begin
      level_start <= is_header;
      if (is_header) begin
        level_width    <= header_width;
        level_height   <= header_height;
        stripe_first   <= header_first;
        stripe_width   <= header_stripe;
        level_number   <= word_data[36:32];
        level_last     <= word_data[41];
        valid_columns  <= columns_next;
        row_words      <= owns_window ? words_next : 6'd0;
        window_columns <= owns_window ? windows_next : 6'd0;
        block_columns  <= owns_window ? {1'b0, windows_next} + 7'd4 : 7'd0;
        block_rows     <= owns_window ? header_height[10:2] - 9'd1 : 9'd0;
        window_rows    <= owns_window ? header_height[10:2] - 9'd15 : 9'd0;
      end
    end
  end

  // Weight loads

  logic [1:0]  load_target;
  logic [16:0] load_address;
  logic [15:0] load_remaining;
  logic        load_accept;
  logic [2:0]  load_tail;

  assign load_accept = is_data & (load_remaining != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_remaining  <= '0;
      load_tail       <= '0;
      w1_write_valid  <= 1'b0;
      bank_load_valid <= 1'b0;
    end else begin
      if (is_load)
        load_remaining <= word_data[47:32];
      else if (load_accept)
        load_remaining <= load_remaining - 16'd1;
      if (load_accept)
        load_tail <= 3'd7;
      else if (load_tail != 3'd0)
        load_tail <= load_tail - 3'd1;
      w1_write_valid  <= load_accept & (load_target == 2'd0) & (load_address < 17'd300);
      bank_load_valid <= load_accept & (load_target == 2'd1) & (load_address < 17'd4096);
    end
  end

  always_ff @(posedge clk) begin
    if (is_load) begin
      load_target  <= word_data[1:0];
      load_address <= {5'd0, word_data[27:16]};
    end else if (load_accept) begin
      load_address <= load_address + 17'd1;
    end
    if (load_accept) begin
      w1_write_macro   <= load_address[1];
      w1_write_address <= {load_address[8:2], load_address[0]};
      bank_load_index  <= load_address[11:0];
      load_data        <= word_data;
    end
  end

  // Thresholds
  // The write is registered at the port first, and busy covers it, since the top opens the clock
  // only for the cycle in which the write arrives.
  logic        cfg_pending;
  logic [7:0]  cfg_address;
  logic [31:0] cfg_value;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_pending <= 1'b0;
    else
      cfg_pending <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    cfg_address <= cfg_addr;
    cfg_value   <= cfg_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int row = 0; row < 15; row++) begin
        stage1_thresholds[32*row +: 32] <= 32'h8000_0000;
      end
      stage2_threshold <= 32'd0;
    end else if (cfg_pending) begin
      for (int row = 0; row < 15; row++) begin
        if (cfg_address == 8'(row))
          stage1_thresholds[32*row +: 32] <= cfg_value;
      end
      if (cfg_address == 8'h0F)
        stage2_threshold <= cfg_value;
    end
  end

  // Blocks

  typedef enum logic [2:0] {
    BLOCK_WAIT,
    BLOCK_RANGE,
    BLOCK_START,
    BLOCK_ISSUE,
    BLOCK_DRAIN,
    BLOCK_FINISHED
  } block_state_t;

  block_state_t block_state;
  logic         block_take;
  logic [6:0]   current_column;
  logic [8:0]   current_row;
  logic         current_last;

  assign block_ready = level_active & !level_start & (block_state == BLOCK_WAIT);
  assign block_take  = block_valid & block_ready;
  assign pairs_load  = block_take;

  // Hold the block being scored
  always_ff @(posedge clk) begin
    if (block_take) begin
      stage1_values  <= block_values;
      scale_recip    <= block_recip;
      scale_exponent <= block_exponent;
      current_column <= block_column;
      current_row    <= block_row;
      current_last   <= block_last;
    end
  end

  // Find the window positions that contain the block
  logic [3:0] first_row;
  logic [3:0] last_row;
  logic [2:0] first_step;
  logic [2:0] last_step;
  logic [3:0] row_phase;
  logic [4:0] digit_sum;

  assign digit_sum = {4'd0, current_row[8]} + {1'b0, current_row[7:4]} + {1'b0, current_row[3:0]};

  always_ff @(posedge clk) begin
    if (block_state == BLOCK_RANGE) begin
      first_row  <= (current_row >= window_rows) ? 4'(current_row - window_rows + 9'd1) : 4'd0;
      last_row   <= (current_row < 9'd14) ? current_row[3:0] : 4'd14;
      first_step <= ({1'b0, current_column} >= {2'b00, window_columns}) ?
                    3'(current_column - {1'b0, window_columns} + 7'd1) : 3'd0;
      last_step  <= (current_column < 7'd4) ? current_column[2:0] : 3'd4;
      row_phase  <= (digit_sum >= 5'd30) ? 4'(digit_sum - 5'd30) :
                    (digit_sum >= 5'd15) ? 4'(digit_sum - 5'd15) : digit_sum[3:0];
    end
  end

  // Mark the live windows of the block
  // A window is live when it starts here (b = 0) or is still alive from its previous block. For the
  // columns d >= 1 that is the previous block's outcome at d - 1; for d = 0 it is the flag that the
  // prefetch read from the score macro. Where the block is not the predicted one, every valid window
  // is taken, which only costs time since a dead window stays dead.
  logic [74:0] valid_windows;
  logic [74:0] carried_windows;
  logic [74:0] live_windows;
  logic [74:0] alive_after;
  logic [14:0] column_alive;
  logic        predicted;
  logic        predicted_same_row;
  logic        next_same_row;

  always_comb begin
    for (int a = 0; a < 15; a++) begin
      for (int d = 0; d < 5; d++) begin
        valid_windows[5*a+d] = (4'(a) >= first_row) && (4'(a) <= last_row) &&
                               (3'(d) >= first_step) && (3'(d) <= last_step);
        if (d != 0)
          carried_windows[5*a+d] = predicted_same_row & alive_after[5*a+d-1];
        else
          carried_windows[5*a+d] = (a == 0) | column_alive[a];
      end
    end
  end

  // Pick the live windows in order of position b
  logic [74:0] lowest_live;
  logic [6:0]  live_position;
  logic [3:0]  live_row;
  logic [2:0]  live_step;
  logic        pick_valid;
  logic        pick_load;
  logic [6:0]  pick_position;
  logic [3:0]  pick_row;
  logic [2:0]  pick_step;
  logic [1:0]  issue_wait;
  logic        issue_now;
  logic        issue_last;
  logic [6:0]  windows_issued;
  logic [2:0]  lane_wait;
  logic        stage2_open;
  logic [3:0]  pick_phase;
  logic [5:0]  pick_column;

  assign lowest_live = lowest_set(live_windows);
  assign issue_now   = (block_state == BLOCK_ISSUE) & pick_valid & (issue_wait == 2'd0);
  assign issue_last  = issue_now & (live_windows == 75'd0);
  assign pick_load   = (block_state == BLOCK_ISSUE) & (live_windows != 75'd0) & (!pick_valid | issue_now);

  always_comb begin
    live_position = '0;
    live_row      = '0;
    live_step     = '0;
    for (int position = 0; position < 75; position++) begin
      live_position = live_position | ({7{lowest_live[position]}} & 7'(position));
      live_row      = live_row      | ({4{lowest_live[position]}} & 4'(position / 5));
      live_step     = live_step     | ({3{lowest_live[position]}} & 3'(position % 5));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_windows   <= '0;
      pick_valid     <= 1'b0;
      windows_issued <= '0;
    end else if (block_state == BLOCK_START) begin
      live_windows   <= predicted ? valid_windows & carried_windows : valid_windows;
      pick_valid     <= 1'b0;
      windows_issued <= '0;
    end else begin
      if (pick_load)
        live_windows <= live_windows & ~lowest_live;
      if (pick_load)
        pick_valid <= 1'b1;
      else if (issue_now)
        pick_valid <= 1'b0;
      if (issue_now)
        windows_issued <= windows_issued + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_position <= live_position;
      pick_row      <= live_row;
      pick_step     <= live_step;
    end
  end

  // Send the picked window to the lanes and the scores
  assign pick_phase  = (row_phase >= pick_row) ? row_phase - pick_row : row_phase + 4'd15 - pick_row;
  assign pick_column = 6'(current_column - {4'd0, pick_step});

  assign stage1_valid    = issue_now;
  assign stage1_position = pick_position;
  assign stage1_push     = issue_now;
  assign stage1_word     = 8'({pick_phase, 4'd0} - pick_phase) + {4'd0, pick_column[5:2]};
  assign stage1_entry    = pick_column[1:0];
  assign stage1_row      = pick_row;
  assign stage1_first    = pick_position == 7'd0;
  assign stage1_drop     = pick_step == 3'd4;

  // Space the windows by the chunks of the lanes
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_wait <= '0;
    else if (issue_now)
      issue_wait <= 2'(SPACING - 1);
    else if (issue_wait != 2'd0)
      issue_wait <= issue_wait - 2'd1;
  end

  // Open stage 2 once the last chunk has reached the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wait   <= '0;
      stage2_open <= 1'b0;
    end else if (block_state == BLOCK_START) begin
      lane_wait   <= '0;
      stage2_open <= 1'b0;
    end else if (issue_last) begin
      lane_wait <= 3'(SPACING - 1);
    end else if (block_state == BLOCK_DRAIN && !stage2_open) begin
      if (lane_wait == 3'd0)
        stage2_open <= 1'b1;
      else
        lane_wait <= lane_wait - 3'd1;
    end
  end

  // Stage-2 requests

  // Collect the windows alive after the stage-1 drop
  logic [74:0] alive_windows;
  logic [74:0] lowest_alive;
  logic [6:0]  alive_count;
  logic        select_valid;
  logic        select_take;
  logic [6:0]  select_position;
  logic [3:0]  select_row;
  logic [2:0]  select_step;
  logic [6:0]  lowest_position;
  logic [3:0]  lowest_row;
  logic [2:0]  lowest_step;
  logic        select_load;

  assign lowest_alive = lowest_set(alive_windows);
  assign select_load  = (alive_windows != 75'd0) & (!select_valid | select_take);

  always_comb begin
    lowest_position = '0;
    lowest_row      = '0;
    lowest_step     = '0;
    for (int position = 0; position < 75; position++) begin
      lowest_position = lowest_position | ({7{lowest_alive[position]}} & 7'(position));
      lowest_row      = lowest_row      | ({4{lowest_alive[position]}} & 4'(position / 5));
      lowest_step     = lowest_step     | ({3{lowest_alive[position]}} & 3'(position % 5));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_windows <= '0;
      alive_count   <= '0;
      select_valid  <= 1'b0;
    end else if (block_state == BLOCK_START) begin
      alive_windows <= '0;
      alive_count   <= '0;
      select_valid  <= 1'b0;
    end else begin
      alive_windows <= (alive_windows & ~(select_load ? lowest_alive : 75'd0)) |
                       ((alive_valid && alive_flag) ? (75'd1 << alive_position) : 75'd0);
      if (alive_valid)
        alive_count <= alive_count + 7'd1;
      if (select_load)
        select_valid <= 1'b1;
      else if (select_take)
        select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_position <= lowest_position;
      select_row      <= lowest_row;
      select_step     <= lowest_step;
    end
  end

  // Form the request and its score slot
  logic       request_valid;
  logic       request_accept;
  logic       request_block;
  logic [3:0] request_phase;
  logic [5:0] request_column;
  logic [6:0] requests_sent;
  logic [6:0] windows_done;

  assign request_phase  = (row_phase >= select_row) ? row_phase - select_row : row_phase + 4'd15 - select_row;
  assign request_column = 6'(current_column - {4'd0, select_step});
  assign select_take    = select_valid & (!request_valid | request_accept);

  assign window_request = request_valid & stage2_open & stage2_space & pairs_ready & (!request_block | stage2_scaled);
  assign request_accept = window_request & window_accept;
  assign stage2_push    = request_accept;
  assign stage2_block   = request_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_block <= 1'b0;
      requests_sent <= '0;
      windows_done  <= '0;
    end else if (block_state == BLOCK_START) begin
      request_valid <= 1'b0;
      request_block <= 1'b1;
      requests_sent <= '0;
      windows_done  <= '0;
    end else begin
      if (select_take)
        request_valid <= 1'b1;
      else if (request_accept)
        request_valid <= 1'b0;
      if (request_accept)
        request_block <= 1'b0;
      if (request_accept)
        requests_sent <= requests_sent + 7'd1;
      if (window_done)
        windows_done <= windows_done + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (select_take) begin
      window_position <= select_position;
      stage2_word     <= 8'({request_phase, 4'd0} - request_phase) + {4'd0, request_column[5:2]};
      stage2_entry    <= request_column[1:0];
      stage2_first    <= select_position == 7'd0;
      stage2_last     <= select_position == 7'd74;
      stage2_row      <= current_row - {5'd0, select_row};
      stage2_column   <= request_column;
    end
  end

  // Prefetch the next block's column of windows
  // Once every stage-1 outcome of the block is in, the stage-1 score macro is idle, so the alive flags
  // of the windows (R' - a, C') for a = 1 to 14 of the next block (R', C') are read there.
  logic       prefetch_run;
  logic       prefetch_done;
  logic [3:0] prefetch_step;
  logic [3:0] prefetch_phase;
  logic       prefetch_start;
  logic [8:0] next_row;
  logic [6:0] next_column;
  logic       next_columns_valid;
  logic       probe_pending [3];
  logic [3:0] probe_step [3];

  assign prefetch_start = (block_state == BLOCK_DRAIN) & !prefetch_run & !probe_pending[0] & !probe_pending[1] &
                          !probe_pending[2] & !prefetch_done & !current_last & (live_windows == 75'd0) &
                          (alive_count == windows_issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_run     <= 1'b0;
      prefetch_done    <= 1'b0;
      probe_pending[0] <= 1'b0;
      probe_pending[1] <= 1'b0;
      probe_pending[2] <= 1'b0;
      probe_valid      <= 1'b0;
    end else if (level_start || block_state == BLOCK_START) begin
      prefetch_run     <= 1'b0;
      prefetch_done    <= 1'b0;
      probe_pending[0] <= 1'b0;
      probe_pending[1] <= 1'b0;
      probe_pending[2] <= 1'b0;
      probe_valid      <= 1'b0;
    end else begin
      if (prefetch_start)
        prefetch_run <= 1'b1;
      else if (prefetch_run && prefetch_step == 4'd14)
        prefetch_run <= 1'b0;
      probe_pending[0] <= prefetch_run;
      probe_pending[1] <= probe_pending[0];
      probe_pending[2] <= probe_pending[1];
      if (probe_pending[2] && !probe_pending[1])
        prefetch_done <= 1'b1;
      probe_valid <= prefetch_run & next_columns_valid & ({5'd0, prefetch_step} <= next_row) &
                     (next_row - {5'd0, prefetch_step} < window_rows);
    end
  end

  // Step from a = 1 upward, one score word a cycle
  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      next_same_row      <= current_column + 7'd1 < block_columns;
      next_row           <= (current_column + 7'd1 < block_columns) ? current_row : current_row + 9'd1;
      next_column        <= (current_column + 7'd1 < block_columns) ? current_column + 7'd1 : 7'd0;
      next_columns_valid <= (current_column + 7'd1 < block_columns) ?
                            (current_column + 7'd1 < {1'b0, window_columns}) : (window_columns != 6'd0);
      prefetch_step      <= 4'd1;
      prefetch_phase     <= (current_column + 7'd1 < block_columns) ?
                            ((row_phase == 4'd0) ? 4'd14 : row_phase - 4'd1) : row_phase;
    end else if (prefetch_run) begin
      prefetch_step  <= prefetch_step + 4'd1;
      prefetch_phase <= (prefetch_phase == 4'd0) ? 4'd14 : prefetch_phase - 4'd1;
    end
    probe_word    <= 8'({prefetch_phase, 4'd0} - prefetch_phase) + {3'd0, next_column[5:2]};
    probe_entry   <= next_column[1:0];
    probe_step[0] <= (prefetch_run && next_columns_valid) ? prefetch_step : 4'd0;
    probe_step[1] <= probe_step[0];
    probe_step[2] <= probe_step[1];
  end

  // Collect the flags; a window outside the level stays clear
  always_ff @(posedge clk) begin
    if (prefetch_start)
      column_alive <= '0;
    else if (probe_alive_valid && probe_step[2] != 4'd0)
      column_alive[probe_step[2]] <= probe_alive;
  end

  // Take the prediction where the block is the expected one
  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      predicted          <= 1'b0;
      predicted_same_row <= 1'b0;
    end else if (block_take) begin
      predicted          <= prefetch_done & (block_row == next_row) & (block_column == next_column);
      predicted_same_row <= next_same_row;
    end
  end

  // Keep the block's stage-1 outcome for the next block
  always_ff @(posedge clk) begin
    if (!rst_n || block_state == BLOCK_START)
      alive_after <= '0;
    else if (alive_valid && alive_flag)
      alive_after <= alive_after | (75'd1 << alive_position);
  end

  // Block and level progress

  logic block_finished;
  logic level_finished;
  logic level_empty;
  logic end_sent;

  assign block_finished = (block_state == BLOCK_DRAIN) & stage2_open & (alive_count == windows_issued) &
                          (prefetch_done | current_last) &
                          (alive_windows == 75'd0) & !select_valid & !request_valid &
                          (windows_done == requests_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_state <= BLOCK_WAIT;
    end else if (level_start) begin
      block_state <= BLOCK_WAIT;
    end else begin
      case (block_state)
        BLOCK_WAIT:     if (block_take) block_state <= BLOCK_RANGE;
        BLOCK_RANGE:    block_state <= BLOCK_START;
        BLOCK_START:    block_state <= BLOCK_ISSUE;
        BLOCK_ISSUE:    if (live_windows == 75'd0 && (!pick_valid || issue_now)) block_state <= BLOCK_DRAIN;
        BLOCK_DRAIN: begin
          if (block_finished && current_last)
            block_state <= BLOCK_FINISHED;
          else if (block_finished)
            block_state <= BLOCK_WAIT;
        end
        BLOCK_FINISHED: block_state <= BLOCK_FINISHED;
        default:        block_state <= BLOCK_WAIT;
      endcase
    end
  end

  // End the level once every word, block and record is through
  assign level_finished = level_empty | ((block_state == BLOCK_FINISHED) & words_done);
  assign end_request    = level_active & !level_start & !end_sent & level_finished & score_idle & !det_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_active <= 1'b0;
      level_empty  <= 1'b0;
      end_sent     <= 1'b0;
    end else if (is_header) begin
      level_active <= 1'b1;
      level_empty  <= !owns_window;
      end_sent     <= 1'b0;
    end else begin
      if (end_request)
        end_sent <= 1'b1;
      if (end_taken)
        level_active <= 1'b0;
    end
  end

  assign busy = level_active | word_valid | cfg_pending | (load_tail != 3'd0) | det_valid;

endmodule
