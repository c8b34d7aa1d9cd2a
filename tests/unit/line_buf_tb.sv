// Line buffer testbench

`timescale 1ns / 1ps

module line_buf_tb;

  localparam int MAX_WORDS = 40000;
  localparam int PIPE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Geometry
  logic         level_start = 1'b0;
  logic [10:0]  level_height = '0;
  logic [8:0]   valid_columns = '0;
  logic [5:0]   row_words = '0;
  logic [6:0]   block_columns = '0;

  // Unit connections
  logic         pixel_valid;
  logic [63:0]  pixel_data;
  logic         credit;
  logic         words_done;
  logic         cell_request = 1'b0;
  logic         cell_accept;
  logic         neighbourhood_valid;
  logic         neighbourhood_pair;
  logic         neighbourhood_last;
  logic [47:0]  neighbourhood_up;
  logic [47:0]  neighbourhood_center;
  logic [47:0]  neighbourhood_down;
  logic         store_request = 1'b0;
  logic         store_write = 1'b0;
  logic [6:0]   store_column = '0;
  logic [63:0]  store_data = '0;
  logic         store_accept;
  logic         store_done;
  logic [1:0]   store_valid;
  logic [63:0]  store_left;
  logic [63:0]  store_right;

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

  // Case data
  logic [31:0]  config_words [12];
  logic [63:0]  pixel_words [MAX_WORDS];
  int           height;
  int           columns;
  int           words;
  int           total_words;
  int           cell_rows;
  int           cell_columns;

  // Options and counters
  int           gap_percent = 0;
  int           pause_percent = 30;
  int           overrun = 0;
  int           errors = 0;
  logic         sending = 1'b0;
  int           credits_held;
  int           credits_returned;
  int           words_sent;
  int           words_written;
  int           cells_read;
  int           neighbourhoods_checked;
  int           stores_checked;
  logic         pipe_valid [PIPE];
  logic [63:0]  pipe_data [PIPE];
  logic [63:0]  stored [128];
  logic         stored_known [128];
  int           current_column;
  int           current_row;
  int           current_line;

  assign pixel_valid = pipe_valid[PIPE - 1];
  assign pixel_data = pipe_data[PIPE - 1];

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
          $display("ERROR: word %0d of row %0d overwrites row %0d while cell %0d of %0d still reads it",
                   word, row, row - 6, reader % cell_columns, reader / cell_columns);
          errors += 1;
        end
      end
      words_written += 1;
    end
    if (rst_n && neighbourhood_valid && neighbourhood_last) begin
      cells_read += 1;
    end
  end

  // Pixel of the stripe with the edge rule
  function automatic logic [7:0] pixel(int x, int y);
    logic [63:0] word;
    x = (x < 0) ? 0 : (x > columns - 1) ? columns - 1 : x;
    y = (y < 0) ? 0 : (y > height - 1) ? height - 1 : y;
    word = pixel_words[y * words + x / 8];
    return word[8 * (x % 8) +: 8];
  endfunction

  // Compare each neighbourhood with the stripe, the bytes that the gradients use
  always @(posedge clk) begin
    int y;
    int x;
    if (rst_n && neighbourhood_valid) begin
      y = 4 * current_row + current_line;
      for (int c = 0; c < 6; c++) begin
        x = 4 * current_column - 1 + c;
        if (neighbourhood_center[8 * c +: 8] !== pixel(x, y)
            || (c >= 1 && c <= 4 && (neighbourhood_up[8 * c +: 8] !== pixel(x, y - 1)
                                     || neighbourhood_down[8 * c +: 8] !== pixel(x, y + 1)))) begin
          if (errors < 20) begin
            $display("ERROR: cell %0d of row %0d, pixel row %0d, column %0d differs", current_column,
                     current_row, y, c);
          end
          errors += 1;
        end
      end
      if (neighbourhood_last !== (current_line == 3 && neighbourhood_pair != current_column[0])) begin
        $display("ERROR: last flag wrong at cell %0d of row %0d", current_column, current_row);
        errors += 1;
      end
      if (neighbourhood_pair != current_column[0]) begin
        current_line += 1;
      end
      neighbourhoods_checked += 1;
    end
  end

  // Write or read the stored cell row and check the read data
  task automatic store_access(logic write, int column);
    logic [63:0] data;
    logic [63:0] left;
    logic [63:0] right;
    logic [1:0]  seen;
    logic        accepted;
    data = {$urandom, $urandom};
    store_request = 1'b1;
    store_write = write;
    store_column = column;
    store_data = data;
    do begin
      #0.4;
      accepted = store_accept;
      @(posedge clk);
      #0.1;
    end while (!accepted);
    store_request = 1'b0;
    seen = '0;
    while (!store_done) begin
      if (store_valid[0]) begin
        left = store_left;
      end
      if (store_valid[1]) begin
        right = store_right;
      end
      seen |= store_valid;
      @(posedge clk);
      #0.1;
    end
    if (store_valid[0]) begin
      left = store_left;
    end
    if (store_valid[1]) begin
      right = store_right;
    end
    seen |= store_valid;
    store_data = 'x;
    if (write) begin
      stored[column] = data;
      stored_known[column] = 1'b1;
    end else begin
      if (seen != 2'b11) begin
        $display("ERROR: read of cells %0d and %0d returned %b", column, column + 1, seen);
        errors += 1;
      end
      if ((stored_known[column] && left !== stored[column])
          || (stored_known[column + 1] && right !== stored[column + 1])) begin
        $display("ERROR: read of cells %0d and %0d differs from what was written", column, column + 1);
        errors += 1;
      end
      stores_checked += 1;
    end
  endtask

  task automatic run_case(string name);
    string prefix;
    longint cycles;
    logic accepted;
    prefix = {"tests/cases/unit/front_end/", name};
    $readmemh({prefix, ".config.hex"}, config_words);
    total_words = config_words[10];
    if (total_words > 0) begin
      $readmemh({prefix, ".pixels.hex"}, pixel_words);
    end
    $display("line_buf: case %s, W %0d H %0d, %0d words a row, %0d cells a row",
             name, config_words[0], config_words[1], config_words[5], config_words[7] + 1);

    @(posedge clk);
    level_height <= config_words[1];
    valid_columns <= config_words[4];
    row_words <= config_words[5];
    block_columns <= config_words[7];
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
    sending = 1'b1;
    @(posedge clk);
    level_start <= 1'b0;
    #0.1;

    // Read every cell in raster order, with store accesses and pauses between cells
    if (config_words[7] != 0) begin
      for (int j = 0; j < cell_rows; j++) begin
        for (int i = 0; i < cell_columns; i++) begin
          current_column = i;
          current_row = j;
          current_line = 0;
          cell_request = 1'b1;
          do begin
            #0.4;
            accepted = cell_accept;
            @(posedge clk);
            #0.1;
          end while (!accepted);
          cell_request = 1'b0;
          while (current_line < 4) begin
            @(posedge clk);
            #0.1;
          end
          if ($urandom_range(99) < pause_percent) begin
            repeat ($urandom_range(40)) begin
              @(posedge clk);
              #0.1;
            end
          end
          store_access(1'b1, $urandom_range(config_words[7]));
          store_access(1'b0, $urandom_range(config_words[7] - 1));
        end
      end
    end

    // Wait for the rest of the level
    cycles = 0;
    while ((!words_done || words_sent < total_words) && cycles < 200000) begin
      @(posedge clk);
      cycles += 1;
    end
    repeat (20) @(posedge clk);
    sending = 1'b0;
    if (!words_done || words_written != total_words) begin
      $display("ERROR: case %s ended with %0d of %0d words, words_done %0d", name, words_written, total_words,
               words_done);
      errors += 1;
    end
    if (config_words[5] != 0 && credits_returned != (height - 6) * config_words[5]) begin
      $display("ERROR: %0d credits returned, expected %0d", credits_returned, (height - 6) * config_words[5]);
      errors += 1;
    end
    if (cells_read != cell_rows * cell_columns && config_words[7] != 0) begin
      $display("ERROR: %0d cells read, expected %0d", cells_read, cell_rows * cell_columns);
      errors += 1;
    end
    $display("line_buf: case %s done, %0d neighbourhoods and %0d cell-row reads checked, %0d credits",
             name, neighbourhoods_checked, stores_checked, credits_returned);
  endtask

  initial begin
    string only;
    string names [$];
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("pause=%d", pause_percent));
    void'($value$plusargs("overrun=%d", overrun));
    if ($value$plusargs("case=%s", only)) begin
      names.push_back(only);
    end else begin
      names = '{"first", "right", "empty", "small", "middle"};
    end
    for (int s = 0; s < PIPE; s++) begin
      pipe_valid[s] = 1'b0;
    end
    for (int k = 0; k < 128; k++) begin
      stored_known[k] = 1'b0;
    end
    neighbourhoods_checked = 0;
    stores_checked = 0;
    $display("line_buf: input gaps %0d%%, pauses %0d%%, credit overrun %0d", gap_percent, pause_percent, overrun);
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
