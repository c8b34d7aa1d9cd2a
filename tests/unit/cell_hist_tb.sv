// Cell histogram testbench

`timescale 1ns / 1ps

module cell_hist_tb;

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
  logic [255:0] block_values;
  logic [6:0]   block_column;
  logic [8:0]   block_row;
  logic         block_last;
  logic [1:0]   upper_loaded;
  logic         block_busy;
  logic         block_compared;
  int           busy_left;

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
  int           ready_percent = 50;
  int           gap_percent = 0;
  int           overrun = 0;
  int           errors = 0;

  // Stream model of the distributor
  logic         sending = 1'b0;
  int           credits_held;
  int           credits_returned;
  int           words_sent;
  logic         pipe_valid [PIPE];
  logic [63:0]  pipe_data [PIPE];
  int           words_written;

  // Block checks
  int           blocks_seen;
  int           cells_read;
  longint       cycle;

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

  // Stand in for the block statistics, busy for a random time after each block
  always @(posedge clk) begin
    logic [383:0] want;
    if (!rst_n) begin
      block_busy = 1'b0;
      upper_loaded = '0;
      block_compared = 1'b0;
    end else begin
      if (cells_load) begin
        if (block_busy) begin
          $display("ERROR: cells loaded while the block statistics were busy");
          errors += 1;
        end
        block_values[255:128] = cells_lower;
        block_column = cells_column;
        block_row = cells_row;
        block_last = cells_last;
        block_busy = 1'b1;
        block_compared = 1'b0;
        upper_loaded = '0;
        busy_left = ($urandom_range(99) < ready_percent) ? 0 : $urandom_range(400);
      end
      if (store_valid[0]) begin
        block_values[63:0] = store_left;
      end
      if (store_valid[1]) begin
        block_values[127:64] = store_right;
      end
      upper_loaded |= store_valid;

      // Compare once both upper cells are in, then stay busy for a while
      if (block_busy && !block_compared && upper_loaded == 2'b11) begin
        want = expected[blocks_seen];
        if (blocks_seen >= total_blocks) begin
          $display("ERROR: extra block at column %0d row %0d", block_column, block_row);
          errors += 1;
        end else if (block_values !== want[255:0] || block_column !== want[342:336] || block_row !== want[360:352]
                     || block_last !== want[368]) begin
          $display("ERROR: block %0d (column %0d row %0d) got column %0d row %0d last %0d", blocks_seen,
                   want[342:336], want[360:352], block_column, block_row, block_last);
          $display("  values got %h", block_values);
          $display("         exp %h", want[255:0]);
          errors += 1;
        end
        blocks_seen += 1;
        block_compared = 1'b1;
        if (blocks_seen % 200 == 0) begin
          $display("cell_hist: %0d of %0d blocks checked", blocks_seen, total_blocks);
        end
      end else if (block_busy && block_compared) begin
        if (busy_left == 0) begin
          block_busy = 1'b0;
        end else begin
          busy_left -= 1;
        end
      end
      cells_ready <= !block_busy;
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
    $display("cell_hist: case %s, W %0d H %0d first column %0d, %0d words, %0d blocks",
             name, config_words[0], config_words[1], config_words[2], total_words, total_blocks);

    // Present the geometry, then start the level
    @(posedge clk);
    level_height <= config_words[1];
    valid_columns <= config_words[4];
    row_words <= config_words[5];
    block_columns <= config_words[7];
    block_rows <= config_words[8];
    @(posedge clk);
    level_start <= 1'b1;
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
    sending = 1'b1;
    start = cycle;
    @(posedge clk);
    level_start <= 1'b0;

    // Wait for every block and word
    while ((blocks_seen < total_blocks || !words_done || words_sent < total_words) && cycle - start < 2000000) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    sending = 1'b0;
    if (blocks_seen != total_blocks || !words_done || words_written != total_words) begin
      $display("ERROR: case %s ended with %0d of %0d blocks, %0d of %0d words, words_done %0d",
               name, blocks_seen, total_blocks, words_written, total_words, words_done);
      errors += 1;
    end
    $display("cell_hist: case %s done in %0d cycles, %0d credits returned", name, cycle - start, credits_returned);
  endtask

  initial begin
    string only;
    int seed;
    string names [$];
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("overrun=%d", overrun));
    if ($value$plusargs("case=%s", only)) begin
      names.push_back(only);
    end else begin
      names = '{"first", "middle", "right", "small", "empty"};
    end
    $display("cell_hist: ready at once for %0d%% of blocks, input gaps %0d%%", ready_percent, gap_percent);
    for (int s = 0; s < PIPE; s++) begin
      pipe_valid[s] = 1'b0;
    end
    cycle = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    foreach (names[n]) begin
      run_case(names[n]);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
