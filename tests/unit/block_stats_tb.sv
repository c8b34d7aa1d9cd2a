// Block statistics testbench

`timescale 1ns / 1ps

module block_stats_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  logic         cells_ready;
  logic         cells_load = 1'b0;
  logic [127:0] cells_lower = '0;
  logic [6:0]   cells_column = '0;
  logic [8:0]   cells_row = '0;
  logic         cells_last = 1'b0;
  logic [1:0]   store_valid = '0;
  logic [63:0]  store_left = '0;
  logic [63:0]  store_right = '0;
  logic         block_valid;
  logic         block_ready = 1'b0;
  logic [255:0] block_values;
  logic [31:0]  block_mask;
  logic [16:0]  block_recip;
  logic [4:0]   block_exponent;
  logic [6:0]   block_column;
  logic [8:0]   block_row;
  logic         block_last;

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

  typedef struct packed {
    logic [255:0] values;
    logic [31:0]  mask;
    logic [16:0]  recip;
    logic [4:0]   exponent;
    logic [6:0]   column;
    logic [8:0]   row;
    logic         last;
  } block_t;

  block_t   expected [$];
  int       errors = 0;
  int       checked = 0;
  int       ready_percent = 50;
  int       zero_blocks = 0;
  longint   busy_cycles = 0;
  logic     holding = 1'b0;
  block_t   held;

  // Reference statistics from the plan
  function automatic block_t reference(logic [255:0] values, int column, int row, logic last);
    block_t result;
    longint total;
    longint squares;
    longint mantissa;
    longint x0;
    longint x1;
    int exponent;
    total = 0;
    squares = 0;
    for (int v = 0; v < 32; v++) begin
      total += values[8 * v +: 8];
      squares += values[8 * v +: 8] * values[8 * v +: 8];
    end
    for (int v = 0; v < 32; v++) begin
      result.mask[v] = (32 * values[8 * v +: 8] > total);
    end
    result.values = values;
    result.column = column;
    result.row = row;
    result.last = last;
    if (squares == 0) begin
      result.recip = 0;
      result.exponent = 0;
    end else begin
      exponent = 0;
      while ((squares >> (exponent + 1)) != 0) begin
        exponent += 1;
      end
      mantissa = (exponent <= 15) ? squares << (15 - exponent) : squares >> (exponent - 15);
      x0 = 92521 - ((mantissa * 61681) >> 16);
      x1 = (x0 * (65536 - ((mantissa * x0) >> 16))) >> 15;
      result.recip = 17'((x1 * (65536 - ((mantissa * x1) >> 16))) >> 15);
      result.exponent = exponent;
    end
    return result;
  endfunction

  // Hand one block over as the cell histograms and the line buffer would
  task automatic send(logic [255:0] values);
    int column;
    int row;
    logic last;
    int gap_left;
    int gap_right;
    column = $urandom_range(63);
    row = $urandom_range(268);
    last = 1'($urandom);
    while (!cells_ready) begin
      @(posedge clk);
      #0.1;
    end
    repeat ($urandom_range(2)) begin
      @(posedge clk);
      #0.1;
    end
    cells_load = 1'b1;
    cells_lower = values[255:128];
    cells_column = column;
    cells_row = row;
    cells_last = last;
    expected.push_back(reference(values, column, row, last));
    @(posedge clk);
    #0.1;
    cells_load = 1'b0;
    cells_lower = 'x;

    // Upper cells arrive a few cycles later, together or one by one
    gap_left = 1 + $urandom_range(6);
    gap_right = 1 + $urandom_range(6);
    for (int t = 1; t <= 7; t++) begin
      store_valid = {t == gap_right, t == gap_left};
      store_left = (t == gap_left) ? values[63:0] : 64'($urandom);
      store_right = (t == gap_right) ? values[127:64] : 64'($urandom);
      @(posedge clk);
      #0.1;
    end
    store_valid = '0;
  endtask

  function automatic logic [255:0] random_values(int kind);
    logic [255:0] values;
    for (int v = 0; v < 32; v++) begin
      case (kind)
        0: values[8 * v +: 8] = 8'($urandom);
        1: values[8 * v +: 8] = 8'($urandom_range(20));
        2: values[8 * v +: 8] = ($urandom_range(7) == 0) ? 8'($urandom) : 8'd0;
        default: values[8 * v +: 8] = ($urandom_range(1) == 0) ? 8'd255 : 8'($urandom_range(3));
      endcase
    end
    return values;
  endfunction

  // Values whose square sum is exactly q, full-scale values first and then four squares
  function automatic logic [255:0] square_sum_values(int q);
    logic [255:0] values;
    int slots [$];
    int remaining;
    int root;
    values = '0;
    for (int v = 0; v < 32; v++) begin
      slots.push_back(v);
    end
    slots.shuffle();
    while (q > 2 * 65025) begin
      values[8 * slots.pop_front() +: 8] = 8'd255;
      q -= 65025;
    end
    for (int a = 255; a >= 0; a--) begin
      if (a * a <= q) begin
        for (int b = a; b >= 0; b--) begin
          if (a * a + b * b <= q) begin
            for (int c = b; c >= 0; c--) begin
              remaining = q - a * a - b * b - c * c;
              if (remaining >= 0) begin
                root = 0;
                while ((root + 1) * (root + 1) <= remaining) begin
                  root += 1;
                end
                if (root * root == remaining && root <= c) begin
                  values[8 * slots[0] +: 8] = 8'(a);
                  values[8 * slots[1] +: 8] = 8'(b);
                  values[8 * slots[2] +: 8] = 8'(c);
                  values[8 * slots[3] +: 8] = 8'(root);
                  return values;
                end
              end
            end
          end
        end
      end
    end
    $display("ERROR: no four squares for %0d", q);
    errors += 1;
    return values;
  endfunction

  // Take blocks with random ready and check them
  always @(posedge clk) begin
    block_t want;
    block_t seen;
    if (!rst_n) begin
      block_ready <= 1'b0;
    end else begin
      seen.values = block_values;
      seen.mask = block_mask;
      seen.recip = block_recip;
      seen.exponent = block_exponent;
      seen.column = block_column;
      seen.row = block_row;
      seen.last = block_last;
      if (holding && (!block_valid || seen != held)) begin
        $display("ERROR: block %0d changed while it waited for ready", checked);
        errors += 1;
      end
      holding = block_valid && !block_ready;
      held = seen;
      if (!cells_ready) begin
        busy_cycles += 1;
      end
      if (block_valid && block_ready) begin
        want = expected.pop_front();
        if (seen != want) begin
          if (errors < 10) begin
            $display("ERROR: block %0d got mask %h recip %0d exponent %0d, expected %h %0d %0d", checked,
                     seen.mask, seen.recip, seen.exponent, want.mask, want.recip, want.exponent);
          end
          errors += 1;
        end
        if (want.recip == 0) begin
          zero_blocks += 1;
        end
        checked += 1;
        if (checked % 5000 == 0) begin
          $display("block_stats: %0d blocks checked", checked);
        end
      end
      block_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  initial begin
    int random_blocks;
    logic all_mantissas;
    random_blocks = 3000;
    all_mantissas = 1'b1;
    void'($value$plusargs("blocks=%d", random_blocks));
    void'($value$plusargs("ready=%d", ready_percent));
    if ($test$plusargs("quick")) begin
      all_mantissas = 1'b0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;

    // Edge blocks: zero, full scale, one unit, one value
    $display("block_stats: edge blocks");
    send('0);
    send({32{8'd255}});
    send(256'd1);
    send(256'd255 << 128);
    send({31{8'd1}});

    // Random blocks of several kinds
    $display("block_stats: %0d random blocks, ready %0d%%", random_blocks, ready_percent);
    for (int n = 0; n < random_blocks; n++) begin
      send(random_values(n % 4));
    end

    // Every mantissa once, with Q from 32768 to 65535, then every exponent
    if (all_mantissas) begin
      $display("block_stats: every mantissa");
      ready_percent = 100;
      for (int q = 32768; q < 65536; q++) begin
        send(square_sum_values(q));
      end
      for (int e = 0; e <= 20; e++) begin
        send(square_sum_values((1 << e) > 2080800 ? 2080800 : 1 << e));
        send(square_sum_values((2 << e) - 1 > 2080800 ? 2080800 : (2 << e) - 1));
      end
    end

    while (expected.size() != 0) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    $display("block_stats: %0d blocks checked, %0d with Q = 0", checked, zero_blocks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
