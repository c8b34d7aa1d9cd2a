// Front end testbench

`timescale 1ns / 1ps

module front_end_tb;

  localparam int MAX_WORDS = 40000;
  localparam int MAX_BLOCKS = 20000;
  localparam int PIPE = 3;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Geometry as the slice controller holds it
  logic         level_start = 1'b0;
  logic [10:0]  level_height = '0;
  logic [8:0]   valid_columns = '0;
  logic [5:0]   row_words = '0;
  logic [6:0]   block_columns = '0;
  logic [8:0]   block_rows = '0;

  // Unit connections
  logic         pixel_valid;
  logic [63:0]  pixel_data;
  logic         credit;
  logic         words_done;
  logic         cell_request;
  logic         cell_accept;
  logic         neighbourhood_valid;
  logic         neighbourhood_pair;
  logic         neighbourhood_last;
  logic [47:0]  neighbourhood_up;
  logic [47:0]  neighbourhood_center;
  logic [47:0]  neighbourhood_down;
  logic         store_request;
  logic         store_write;
  logic [6:0]   store_column;
  logic [63:0]  store_data;
  logic         store_accept;
  logic         store_done;
  logic [1:0]   store_valid;
  logic [63:0]  store_left;
  logic [63:0]  store_right;
  logic         bin_valid;
  logic         bin_last;
  logic [15:0]  bin_select;
  logic [17:0]  bin_magnitude;
  logic         cells_ready;
  logic         cells_load;
  logic [127:0] cells_lower;
  logic [6:0]   cells_column;
  logic [8:0]   cells_row;
  logic         cells_last;
  logic         block_valid;
  logic         block_ready;
  logic [255:0] block_values;
  logic [31:0]  block_mask;
  logic [16:0]  block_recip;
  logic [4:0]   block_exponent;
  logic [6:0]   block_column;
  logic [8:0]   block_row;
  logic         block_last;

  line_buf u_line_buf (
    .clk            (clk),
    .rst_n          (rst_n),
    .level_start    (level_start),
    .level_height   (level_height),
    .valid_columns  (valid_columns),
    .row_words      (row_words),
    .block_columns  (block_columns),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .credit         (credit),
    .words_done     (words_done),
    .cell_request (cell_request),
    .cell_accept  (cell_accept),
    .neighbourhood_valid   (neighbourhood_valid),
    .neighbourhood_pair    (neighbourhood_pair),
    .neighbourhood_last    (neighbourhood_last),
    .neighbourhood_up      (neighbourhood_up),
    .neighbourhood_center  (neighbourhood_center),
    .neighbourhood_down    (neighbourhood_down),
    .store_request  (store_request),
    .store_write    (store_write),
    .store_column   (store_column),
    .store_data     (store_data),
    .store_accept   (store_accept),
    .store_done     (store_done),
    .store_valid    (store_valid),
    .store_left     (store_left),
    .store_right    (store_right)
  );

  grad_bin u_grad_bin (
    .clk            (clk),
    .rst_n          (rst_n),
    .neighbourhood_valid   (neighbourhood_valid),
    .neighbourhood_pair    (neighbourhood_pair),
    .neighbourhood_last    (neighbourhood_last),
    .neighbourhood_up      (neighbourhood_up),
    .neighbourhood_center  (neighbourhood_center),
    .neighbourhood_down    (neighbourhood_down),
    .bin_valid      (bin_valid),
    .bin_last       (bin_last),
    .bin_select     (bin_select),
    .bin_magnitude  (bin_magnitude)
  );

  cell_hist u_cell_hist (
    .clk            (clk),
    .rst_n          (rst_n),
    .level_start    (level_start),
    .block_columns  (block_columns),
    .block_rows     (block_rows),
    .cell_request (cell_request),
    .cell_accept  (cell_accept),
    .store_request  (store_request),
    .store_write    (store_write),
    .store_column   (store_column),
    .store_data     (store_data),
    .store_accept   (store_accept),
    .store_done     (store_done),
    .bin_valid      (bin_valid),
    .bin_last       (bin_last),
    .bin_select     (bin_select),
    .bin_magnitude  (bin_magnitude),
    .cells_ready    (cells_ready),
    .cells_load     (cells_load),
    .cells_lower    (cells_lower),
    .cells_column   (cells_column),
    .cells_row      (cells_row),
    .cells_last     (cells_last)
  );

  block_stats u_block_stats (
    .clk            (clk),
    .rst_n          (rst_n),
    .cells_ready    (cells_ready),
    .cells_load     (cells_load),
    .cells_lower    (cells_lower),
    .cells_column   (cells_column),
    .cells_row      (cells_row),
    .cells_last     (cells_last),
    .store_valid    (store_valid),
    .store_left     (store_left),
    .store_right    (store_right),
    .block_valid    (block_valid),
    .block_ready    (block_ready),
    .block_values   (block_values),
    .block_mask     (block_mask),
    .block_recip    (block_recip),
    .block_exponent (block_exponent),
    .block_column   (block_column),
    .block_row      (block_row),
    .block_last     (block_last)
  );

  // Case data
  logic [31:0]  config_words [12];
  logic [63:0]  pixel_words [MAX_WORDS];
  logic [383:0] expected [MAX_BLOCKS];
  int           height;
  int           columns;
  int           words;
  int           total_words;
  int           total_blocks;
  int           cell_rows;
  int           cell_columns;

  // Options
  int           ready_percent = 100;
  int           gap_percent = 0;
  int           overrun = 0;
  int           steady_cycles = 0;
  int           errors = 0;

  // Stream model of the distributor
  logic         sending = 1'b0;
  int           credits_held;
  int           credits_returned;
  int           words_sent;
  logic         pipe_valid [PIPE];
  logic [63:0]  pipe_data [PIPE];
  longint       word_time [MAX_WORDS];
  int           words_written;

  // Block checks
  int           blocks_seen;
  int           cells_read;
  longint       cycle;
  longint       last_transfer;
  longint       valid_since;
  logic         holding;
  logic [383:0] held;
  longint       row_cycles;
  int           row_blocks;
  longint       edge_cycles;
  int           edge_blocks;
  longint       latency_total;
  int           latency_count;
  longint       latency_max;
  int           waits_over_limit;

  assign pixel_valid = pipe_valid[PIPE - 1];
  assign pixel_data = pipe_data[PIPE - 1];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Send words against credits, three registers from the credit counter to the slice
  // With +overrun=N the distributor starts N credits ahead, which the overwrite check must catch.
  always @(posedge clk) begin
    logic send;
    send = sending && credits_held > 0 && words_sent < total_words && $urandom_range(99) >= gap_percent;
    if (credit) begin
      credits_held += 1;
      credits_returned += 1;
    end
    if (send) begin
      credits_held -= 1;
    end
    pipe_valid[0] <= send;
    pipe_data[0] <= send ? pixel_words[words_sent] : 64'hx;
    for (int s = 1; s < PIPE; s++) begin
      pipe_valid[s] <= pipe_valid[s - 1];
      pipe_data[s] <= pipe_data[s - 1];
    end
    if (send) begin
      words_sent += 1;
    end
  end

  // Find the last cell, in raster order, that reads a word
  function automatic int last_reader(int row, int word);
    int last;
    int top;
    int bottom;
    int left;
    int right;
    last = -1;
    for (int j = 0; j < cell_rows; j++) begin
      top = (4 * j - 1 < 0) ? 0 : 4 * j - 1;
      bottom = (4 * j + 4 > height - 1) ? height - 1 : 4 * j + 4;
      if (row >= top && row <= bottom) begin
        for (int i = 0; i < cell_columns; i++) begin
          left = (4 * i - 1 < 0) ? 0 : 4 * i - 1;
          right = (4 * i + 4 > columns - 1) ? columns - 1 : 4 * i + 4;
          if (right >= 8 * word && left <= 8 * word + 7 && j * cell_columns + i > last) begin
            last = j * cell_columns + i;
          end
        end
      end
    end
    return last;
  endfunction

  // Check that no input word lands on a word that a cell has yet to read
  // A cell counts as read when its last neighbourhood leaves the line buffer, after its last
  // macro read, so the check is stricter than the credit rule itself.
  always @(posedge clk) begin
    int row;
    int word;
    int reader;
    if (rst_n && pixel_valid) begin
      row = words_written / words;
      word = words_written % words;
      if (row >= 6) begin
        reader = last_reader(row - 6, word);
        if (reader >= cells_read) begin
          $display("ERROR: word %0d of row %0d overwrites row %0d while cell %0d of %0d still reads it (cells read %0d)",
                   word, row, row - 6, reader % cell_columns, reader / cell_columns, cells_read);
          errors += 1;
        end
      end
      word_time[words_written] = cycle;
      words_written += 1;
    end
    if (rst_n && neighbourhood_valid && neighbourhood_last) begin
      cells_read += 1;
    end
    if (rst_n && credits_returned > (height - 6) * words && height > 6) begin
      $display("ERROR: %0d credits returned for %0d rows of %0d words", credits_returned, height, words);
      errors += 1;
      credits_returned = 0;
    end
  end

  // Take blocks as the back end would
  always @(posedge clk) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
    end else if (steady_cycles > 0) begin
      block_ready <= (cycle - last_transfer >= steady_cycles);
    end else begin
      block_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  function automatic logic [383:0] observed();
    logic [383:0] word;
    word = '0;
    word[255:0] = block_values;
    word[287:256] = block_mask;
    word[304:288] = block_recip;
    word[324:320] = block_exponent;
    word[342:336] = block_column;
    word[360:352] = block_row;
    word[368] = block_last;
    return word;
  endfunction

  // Newest pixel word that block (i, j) depends on
  function automatic int needed_word(int i, int j);
    int row;
    int word;
    row = (4 * j + 8 > height - 1) ? height - 1 : 4 * j + 8;
    word = (i + 2) / 2;
    if (word > words - 1) begin
      word = words - 1;
    end
    return row * words + word;
  endfunction

  // Compare every block and time it
  always @(posedge clk) begin
    logic [383:0] seen;
    int index;
    int i;
    int j;
    longint arrival;
    if (rst_n) begin
      seen = observed();
      if (holding && (!block_valid || seen !== held)) begin
        $display("ERROR: block %0d changed while it waited for ready", blocks_seen);
        errors += 1;
      end
      holding = block_valid && !block_ready;
      held = seen;
      if (block_valid && valid_since < 0) begin
        valid_since = cycle;
      end
      if (block_valid && block_ready) begin
        if (blocks_seen >= total_blocks) begin
          $display("ERROR: extra block at column %0d row %0d", block_column, block_row);
          errors += 1;
        end else if (seen !== expected[blocks_seen]) begin
          $display("ERROR: block %0d (column %0d row %0d) differs", blocks_seen,
                   expected[blocks_seen][342:336], expected[blocks_seen][360:352]);
          $display("  values   got %h", seen[255:0]);
          $display("           exp %h", expected[blocks_seen][255:0]);
          $display("  mask     got %h exp %h", seen[287:256], expected[blocks_seen][287:256]);
          $display("  recip    got %0d exp %0d, exponent got %0d exp %0d", seen[304:288],
                   expected[blocks_seen][304:288], seen[324:320], expected[blocks_seen][324:320]);
          $display("  column %0d row %0d last %0d", seen[342:336], seen[360:352], seen[368]);
          errors += 1;
        end
        index = blocks_seen;
        i = block_column;
        j = block_row;

        // Split the time between blocks into the block row and its first block
        if (index > 0 && i > 0) begin
          row_cycles += cycle - last_transfer;
          row_blocks += 1;
        end else if (index > 0) begin
          edge_cycles += cycle - last_transfer;
          edge_blocks += 1;
        end

        // Time from the newest needed word to the block, where that word came last
        arrival = word_time[needed_word(i, j)];
        if (arrival > last_transfer) begin
          latency_total += valid_since - arrival;
          latency_count += 1;
          if (valid_since - arrival > latency_max) begin
            latency_max = valid_since - arrival;
          end
        end
        if (steady_cycles > 0 && index > 0 && valid_since > last_transfer + steady_cycles + 4) begin
          waits_over_limit += 1;
        end
        last_transfer = cycle;
        valid_since = -1;
        blocks_seen += 1;
        if (blocks_seen % 200 == 0) begin
          $display("front_end: %0d of %0d blocks checked", blocks_seen, total_blocks);
        end
      end
    end
  end

  // Run one level of a case
  task automatic run_case(string name);
    string prefix;
    longint start;
    prefix = {"tests/cases/unit/front_end/", name};
    $readmemh({prefix, ".config.hex"}, config_words);
    total_words = config_words[10];
    total_blocks = config_words[11];
    if (total_words > 0) begin
      $readmemh({prefix, ".pixels.hex"}, pixel_words);
    end
    if (total_blocks > 0) begin
      $readmemh({prefix, ".blocks.hex"}, expected);
    end
    $display("front_end: case %s, W %0d H %0d first column %0d, %0d words, %0d blocks",
             name, config_words[0], config_words[1], config_words[2], total_words, total_blocks);

    // Present the geometry and start the level with its first word in the same cycle,
    // as the slice controller does when a pixel word follows the header at once
    @(posedge clk);
    level_height <= config_words[1];
    valid_columns <= config_words[4];
    row_words <= config_words[5];
    block_columns <= config_words[7];
    block_rows <= config_words[8];
    height = config_words[1];
    columns = config_words[4];
    words = (config_words[5] == 0) ? 1 : config_words[5];
    cell_columns = config_words[7] + 1;
    cell_rows = config_words[8] + 1;
    credits_held = 6 * config_words[5] + overrun;
    credits_returned = 0;
    words_sent = 0;
    words_written = 0;
    cells_read = 0;
    blocks_seen = 0;
    sending <= 1'b1;
    repeat (PIPE) @(posedge clk);
    level_start <= 1'b1;
    last_transfer = cycle;
    valid_since = -1;
    start = cycle;
    @(posedge clk);
    level_start <= 1'b0;
    if (total_words > 0 && gap_percent == 0 && words_written != 1) begin
      $display("ERROR: the first word did not arrive with level_start");
      errors += 1;
    end

    // Wait for every block and word
    while ((blocks_seen < total_blocks || !words_done || words_sent < total_words) && cycle - start < 2000000) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    sending <= 1'b0;
    if (blocks_seen != total_blocks || !words_done || words_written != total_words) begin
      $display("ERROR: case %s ended with %0d of %0d blocks, %0d of %0d words, words_done %0d",
               name, blocks_seen, total_blocks, words_written, total_words, words_done);
      errors += 1;
    end
    $display("front_end: case %s done in %0d cycles, %0d credits returned", name, cycle - start, credits_returned);
  endtask

  // Run every case once with one back-end and input pattern, then report its figures
  task automatic run_pass(string label, int ready, int gap, int steady, string names [$]);
    ready_percent = ready;
    gap_percent = gap;
    steady_cycles = steady;
    row_cycles = 0;
    row_blocks = 0;
    edge_cycles = 0;
    edge_blocks = 0;
    latency_total = 0;
    latency_count = 0;
    latency_max = 0;
    waits_over_limit = 0;
    $display("front_end: pass %s, ready %0d%%, input gaps %0d%%, steady back end %0d cycles",
             label, ready_percent, gap_percent, steady_cycles);
    foreach (names[n]) begin
      run_case(names[n]);
    end
    if (row_blocks > 0) begin
      $display("FIGURE %s block_interval %0.1f cycles within a block row", label, real'(row_cycles) / row_blocks);
    end
    if (edge_blocks > 0) begin
      $display("FIGURE %s row_change_interval %0.1f cycles to the first block of a row", label,
               real'(edge_cycles) / edge_blocks);
    end
    if (latency_count > 0) begin
      $display("FIGURE %s word_to_block %0.1f cycles mean, %0d max, over %0d blocks", label,
               real'(latency_total) / latency_count, latency_max, latency_count);
    end
    if (steady_cycles > 0) begin
      $display("FIGURE %s late_blocks %0d valid more than 4 cycles after the back end wanted them", label,
               waits_over_limit);
      if (waits_over_limit > 0) begin
        errors += 1;
      end
    end
  endtask

  initial begin
    string only;
    string names [$];
    int seed;
    int ready;
    int gap;
    int steady;
    logic custom;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    ready = 100;
    gap = 0;
    steady = 0;
    custom = 1'b0;
    custom |= $value$plusargs("ready=%d", ready);
    custom |= $value$plusargs("gap=%d", gap);
    custom |= $value$plusargs("steady=%d", steady);
    void'($value$plusargs("overrun=%d", overrun));
    if ($value$plusargs("case=%s", only)) begin
      names.push_back(only);
    end else begin
      names = '{"first", "middle", "right", "small", "empty"};
    end
    for (int s = 0; s < PIPE; s++) begin
      pipe_valid[s] = 1'b0;
    end
    cycle = 0;
    holding = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Full rate, slow input, a steady back end, then random stalls on both sides
    if (custom) begin
      run_pass("custom", ready, gap, steady, names);
    end else begin
      run_pass("full_rate", 100, 0, 0, names);
      run_pass("slow_input", 100, 90, 0, names);
      run_pass("steady", 100, 0, 300, names);
      run_pass("random", 30, 30, 0, names);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
