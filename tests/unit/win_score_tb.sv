// Running score testbench

module win_score_check #(
  parameter int LANES = 16,
  parameter int SEED  = 1
) (
  input  logic clk,
  output logic finished,
  output int   errors,
  output int   checks
);

  localparam int STAGE1_LANES = (LANES < 16) ? LANES : 16;
  localparam int SPACING = (32 + STAGE1_LANES - 1) / STAGE1_LANES;
  localparam int LATENCY = 6 + SPACING;

  logic               rst_n;
  logic [479:0]       stage1_thresholds;
  logic [31:0]        stage2_threshold;
  logic [4:0]         level_number;
  logic               stage1_push;
  logic [7:0]         stage1_word;
  logic [1:0]         stage1_entry;
  logic [3:0]         stage1_row;
  logic               stage1_first;
  logic               stage1_drop;
  logic [6:0]         stage1_position;
  logic               sum_valid;
  logic               sum_stage;
  logic signed [29:0] window_sum;
  logic               alive_valid;
  logic [6:0]         alive_position;
  logic               alive_flag;
  logic               probe_valid;
  logic [7:0]         probe_word;
  logic [1:0]         probe_entry;
  logic               probe_alive_valid;
  logic               probe_alive;
  logic               stage2_push;
  logic [7:0]         stage2_word;
  logic [1:0]         stage2_entry;
  logic               stage2_first;
  logic               stage2_last;
  logic [8:0]         stage2_row;
  logic [5:0]         stage2_column;
  logic               stage2_block;
  logic [16:0]        block_recip;
  logic [4:0]         block_exponent;
  logic               stage2_space;
  logic               stage2_scaled;
  logic               end_request;
  logic               end_taken;
  logic               idle;
  logic               det_valid;
  logic [63:0]        det_data;
  logic               det_ready;

  win_score #(.LANES(LANES)) dut (.*);

  // Model of the score entries, slot = 4 x word + entry
  longint model_s1 [1024];
  bit     model_alive [1024];
  longint model_s2 [1024];
  int     threshold1 [15];
  int     threshold2;
  int     random_state;

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  function automatic longint wrap31(input longint value);
    longint masked;
    masked = value & 64'h7fff_ffff;
    return (masked >= 64'h4000_0000) ? masked - 64'h8000_0000 : masked;
  endfunction

  function automatic longint wrap32(input longint value);
    longint masked;
    masked = value & 64'hffff_ffff;
    return (masked >= 64'h8000_0000) ? masked - 64'h1_0000_0000 : masked;
  endfunction

  // Stage-1 sums follow their windows by the lane latency
  logic        sum_pipe_valid [LATENCY];
  int          sum_pipe_value [LATENCY];
  int          expected_alive [$];
  int          expected_position [$];
  longint      expected_record [$];
  int          stage2_sums [$];
  int          stage2_slots [$];

  always @(posedge clk) begin
    if (rst_n && alive_valid) begin
      if (expected_alive.size() == 0) begin
        $display("LANES=%0d: unexpected alive update", LANES);
        errors++;
      end else begin
        int want_alive;
        int want_position;
        want_alive    = expected_alive.pop_front();
        want_position = expected_position.pop_front();
        if (alive_flag !== want_alive[0] || alive_position !== 7'(want_position)) begin
          $display("LANES=%0d: alive %0d at %0d, expected %0d at %0d", LANES, alive_flag, alive_position,
                   want_alive, want_position);
          errors++;
        end
        checks++;
      end
    end
    if (rst_n && det_valid && det_ready) begin
      if (expected_record.size() == 0) begin
        $display("LANES=%0d: unexpected record %h", LANES, det_data);
        errors++;
      end else begin
        longint want;
        want = expected_record.pop_front();
        if (det_data !== 64'(want)) begin
          $display("LANES=%0d: record %h, expected %h", LANES, det_data, want);
          errors++;
        end
        checks++;
      end
    end
  end

  task automatic idle_inputs();
    stage1_push    = 1'b0;
    probe_valid    = 1'b0;
    stage2_push    = 1'b0;
    stage2_block   = 1'b0;
    end_request    = 1'b0;
    sum_valid      = 1'b0;
  endtask

  // Present the stage-1 sum of the window pushed LATENCY cycles ago
  task automatic advance_cycle(input bit push, input int sum);
    @(negedge clk);
    sum_valid   = sum_pipe_valid[LATENCY-1];
    sum_stage   = 1'b0;
    window_sum  = 30'(sum_pipe_value[LATENCY-1]);
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      sum_pipe_valid[stage] = sum_pipe_valid[stage-1];
      sum_pipe_value[stage] = sum_pipe_value[stage-1];
    end
    sum_pipe_valid[0] = push;
    sum_pipe_value[0] = sum;
  endtask

  // Stage 1 over a set of windows that share few words
  task automatic score_stage1(input int count, input int word_base);
    for (int window = 0; window < count; window++) begin
      int word;
      int entry;
      int slot;
      int row;
      bit first;
      bit drop;
      int sum;
      longint score;
      bit alive;
      int spacing;
      word  = word_base + next_random(3);
      entry = next_random(4);
      slot  = 4 * word + entry;
      row   = next_random(15);
      first = next_random(6) == 0;
      drop  = next_random(2) == 0;
      sum   = next_random(2000001) - 1000000;

      // Apply the window to the model
      score = first ? 0 : model_s1[slot];
      alive = first ? 1'b1 : model_alive[slot];
      score = score + sum;
      if (drop && score < threshold1[row])
        alive = 1'b0;
      model_s1[slot]    = wrap31(score);
      model_alive[slot] = alive;
      expected_alive.push_back(alive);
      expected_position.push_back(window);

      stage1_push     = 1'b1;
      stage1_word     = 8'(word);
      stage1_entry    = 2'(entry);
      stage1_row      = 4'(row);
      stage1_first    = first;
      stage1_drop     = drop;
      stage1_position = 7'(window);
      advance_cycle(1'b1, sum);
      stage1_push = 1'b0;
      spacing = SPACING * (next_random(4) == 0 ? 2 : 1);
      for (int gap = 1; gap < spacing; gap++) begin
        advance_cycle(1'b0, 0);
      end
    end
    repeat (LATENCY + 1) advance_cycle(1'b0, 0);
    sum_valid = 1'b0;
  endtask

  // Stage 2 over windows of the same words, sums at random times
  task automatic score_stage2(input int count, input int word_base);
    int recip;
    int exponent;
    int pushed;
    int sent;
    int wait_count;
    recip    = (next_random(8) == 0) ? 0 : 32768 + next_random(98304);
    exponent = next_random(21);
    pushed   = 0;
    sent     = 0;
    wait_count = 0;
    while (sent < count) begin
      @(negedge clk);
      stage2_push  = 1'b0;
      stage2_block = 1'b0;
      sum_valid    = 1'b0;

      // Push a window where the queue has room
      if (pushed < count && stage2_space && (pushed > 0 || stage2_scaled) && next_random(3) != 0) begin
        int word;
        int entry;
        int slot;
        bit first;
        bit last;
        word  = word_base + next_random(3);
        entry = next_random(4);
        slot  = 4 * word + entry;
        first = next_random(6) == 0;
        last  = next_random(3) == 0;
        stage2_push    = 1'b1;
        stage2_block   = pushed == 0;
        block_recip    = 17'(recip);
        block_exponent = 5'(exponent);
        stage2_word    = 8'(word);
        stage2_entry   = 2'(entry);
        stage2_first   = first;
        stage2_last    = last;
        stage2_row     = 9'(next_random(256));
        stage2_column  = 6'(next_random(60));
        stage2_slots.push_back(slot | (int'(first) << 16) | (int'(last) << 17) |
                               (int'(stage2_row) << 18));
        stage2_sums.push_back(int'(stage2_column));
        pushed++;
      end

      // Send the oldest window's sum a few cycles after its push
      wait_count++;
      if (sent < pushed && wait_count > 6 && next_random(2) == 0) begin
        int packed_slot;
        int column;
        int slot;
        bit first;
        bit last;
        int row;
        longint s2;
        longint term;
        longint score;
        packed_slot = stage2_slots.pop_front();
        column      = stage2_sums.pop_front();
        slot  = packed_slot & 16'hffff;
        first = packed_slot[16];
        last  = packed_slot[17];
        row   = packed_slot >> 18;
        s2    = longint'(next_random(2 ** 23)) * 32 - longint'(2 ** 27);
        if (next_random(5) == 0)
          s2 = 0;
        term  = (s2 * recip) >>> (exponent + 4);
        score = (first ? 0 : model_s2[slot]) + longint'(signed'(24'(term)));
        model_s2[slot] = wrap32(score);
        if (last && model_s2[slot] >= threshold2) begin
          expected_record.push_back((64'd1 << 61) | (64'(level_number) << 56) | (64'(4 * column) << 44) |
                                    (64'(4 * row) << 32) | (64'(model_s2[slot]) & 64'hffff_ffff));
        end
        sum_valid  = 1'b1;
        sum_stage  = 1'b1;
        window_sum = 30'(s2);
        sent++;
      end
    end
    @(negedge clk);
    stage2_push = 1'b0;
    sum_valid   = 1'b0;
  endtask

  // Take records with random back-pressure
  always @(negedge clk) begin
    det_ready = next_random(3) != 0;
  end

  initial begin
    finished     = 1'b0;
    errors       = 0;
    checks       = 0;
    random_state = SEED;
    level_number = 5'd9;
    rst_n        = 1'b0;
    idle_inputs();
    for (int stage = 0; stage < LATENCY; stage++) begin
      sum_pipe_valid[stage] = 1'b0;
    end

    // Thresholds that drop about half of the windows
    for (int row = 0; row < 15; row++) begin
      threshold1[row] = next_random(400001) - 200000;
      stage1_thresholds[32*row +: 32] = 32'(threshold1[row]);
    end
    threshold2 = next_random(2001) - 1000;
    stage2_threshold = 32'(threshold2);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Start every slot that a block uses
    for (int slot = 0; slot < 1024; slot++) begin
      model_s1[slot] = 0;
      model_alive[slot] = 1'b1;
      model_s2[slot] = 0;
    end
    for (int word = 0; word < 256; word++) begin
      for (int entry = 0; entry < 4; entry++) begin
        stage1_push     = 1'b1;
        stage1_word     = 8'(word);
        stage1_entry    = 2'(entry);
        stage1_row      = 4'd0;
        stage1_first    = 1'b1;
        stage1_drop     = 1'b0;
        stage1_position = 7'd0;
        expected_alive.push_back(1);
        expected_position.push_back(0);
        advance_cycle(1'b1, 0);
        stage1_push = 1'b0;
        for (int gap = 1; gap < SPACING; gap++) begin
          advance_cycle(1'b0, 0);
        end
      end
    end
    repeat (LATENCY + 1) advance_cycle(1'b0, 0);
    sum_valid = 1'b0;
    for (int word = 0; word < 256; word++) begin
      for (int entry = 0; entry < 4; entry++) begin
        @(negedge clk);
        wait (stage2_space);
        stage2_push    = 1'b1;
        stage2_block   = 1'b1;
        block_recip    = 17'd0;
        block_exponent = 5'd0;
        stage2_word    = 8'(word);
        stage2_entry   = 2'(entry);
        stage2_first   = 1'b1;
        stage2_last    = 1'b0;
        stage2_row     = 9'd0;
        stage2_column  = 6'd0;
        @(negedge clk);
        stage2_push = 1'b0;
        stage2_block = 1'b0;
        repeat (6) @(negedge clk);
        sum_valid  = 1'b1;
        sum_stage  = 1'b1;
        window_sum = 30'd0;
        @(negedge clk);
        sum_valid = 1'b0;
      end
    end

    // Score blocks on a few neighbouring words
    for (int block = 0; block < 40; block++) begin
      int word_base;
      word_base = 4 * next_random(60);
      score_stage1(5 + next_random(30), word_base);
      score_stage2(1 + next_random(12), word_base);
    end

    // End the level once everything has drained
    wait (idle && !det_valid && expected_record.size() == 0);
    @(negedge clk);
    expected_record.push_back((64'd2 << 61) | (64'(level_number) << 56));
    end_request = 1'b1;
    @(negedge clk);
    end_request = 1'b0;
    wait (expected_record.size() == 0);
    repeat (3) @(negedge clk);
    if (expected_alive.size() != 0 || det_valid) begin
      $display("LANES=%0d: %0d alive updates missing", LANES, expected_alive.size());
      errors++;
    end
    finished = 1'b1;
  end

endmodule

module win_score_tb;

  logic clk = 1'b0;
  logic finished [2];
  int   errors [2];
  int   checks [2];

  always #1 clk = !clk;

  // Stop a bench that hangs
  initial begin
    #400000;
    $display("win_score_tb: timed out");
    $display("BENCH FAIL");
    $finish;
  end

  win_score_check #(.LANES(16), .SEED(5)) u_lanes16 (.clk(clk), .finished(finished[0]), .errors(errors[0]), .checks(checks[0]));
  win_score_check #(.LANES(12), .SEED(7)) u_lanes12 (.clk(clk), .finished(finished[1]), .errors(errors[1]), .checks(checks[1]));

  initial begin
    $display("win_score_tb: stage-1 drops, stage-2 scaling and records against a model, lanes 16 and 12");
    wait (finished[0] && finished[1]);
    $display("win_score_tb: %0d and %0d outcomes checked, %0d and %0d errors", checks[0], checks[1], errors[0], errors[1]);
    if (errors[0] == 0 && errors[1] == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
