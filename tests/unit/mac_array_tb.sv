// Lane array testbench

module mac_array_check #(
  parameter int LANES = 16,
  parameter int SEED  = 1
) (
  input  logic clk,
  output logic finished,
  output int   errors,
  output int   sums
);

  localparam int STAGE1_LANES = (LANES < 16) ? LANES : 16;
  localparam int SPACING = (32 + STAGE1_LANES - 1) / STAGE1_LANES;

  logic                rst_n;
  logic                w1_write_valid;
  logic                w1_write_macro;
  logic [7:0]          w1_write_address;
  logic [63:0]         w1_write_data;
  logic                stage1_valid;
  logic [6:0]          stage1_position;
  logic [255:0]        stage1_values;
  logic [LANES-1:0]    lane_valid;
  logic [LANES*8-1:0]  lane_first;
  logic [LANES*8-1:0]  lane_second;
  logic [LANES*4-1:0]  lane_weight;
  logic                window_done;
  logic                sum_valid;
  logic                sum_stage;
  logic signed [29:0]  window_sum;

  mac_array #(.LANES(LANES)) dut (.*);

  int weights [75][32];
  int expected_sum [$];
  int expected_stage [$];
  int random_state;

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  // Compare every window sum with the expected one
  always @(posedge clk) begin
    if (rst_n && sum_valid) begin
      if (expected_sum.size() == 0) begin
        $display("LANES=%0d: unexpected window sum %0d", LANES, window_sum);
        errors++;
      end else begin
        int want_sum;
        int want_stage;
        want_sum   = expected_sum.pop_front();
        want_stage = expected_stage.pop_front();
        if (window_sum !== 30'(want_sum) || sum_stage !== want_stage[0]) begin
          $display("LANES=%0d: window sum %0d stage %0d, expected %0d stage %0d",
                   LANES, window_sum, sum_stage, want_sum, want_stage);
          errors++;
        end
        sums++;
      end
    end
  end

  task automatic idle_inputs();
    stage1_valid   = 1'b0;
    w1_write_valid = 1'b0;
    lane_valid     = '0;
    window_done    = 1'b0;
    lane_first     = 'x;
    lane_second    = 'x;
    lane_weight    = 'x;
  endtask

  // Score a run of stage-1 windows of one block
  task automatic stage1_run(input int count);
    int values [32];
    for (int v = 0; v < 32; v++) begin
      values[v] = next_random(4) == 0 ? 255 : next_random(256);
      stage1_values[8*v +: 8] = 8'(values[v]);
    end
    for (int window = 0; window < count; window++) begin
      int position;
      int total;
      position = next_random(75);
      total = 0;
      for (int v = 0; v < 32; v++) begin
        total += values[v] * weights[position][v];
      end
      expected_sum.push_back(total);
      expected_stage.push_back(0);
      @(negedge clk);
      stage1_valid    = 1'b1;
      stage1_position = 7'(position);
      for (int wait_cycle = 0; wait_cycle < SPACING; wait_cycle++) begin
        @(negedge clk);
        stage1_valid = 1'b0;
      end
      if (next_random(4) == 0) begin
        repeat (SPACING * next_random(3)) @(negedge clk);
      end
    end
    // Let the last chunk reach the lanes
    repeat (SPACING + 1) @(negedge clk);
  endtask

  // Send a run of stage-2 windows with random passes and gaps
  task automatic stage2_run(input int count);
    for (int window = 0; window < count; window++) begin
      int passes;
      int total;
      passes = next_random(5);
      total = 0;
      if (passes == 0) begin
        @(negedge clk);
        lane_valid  = '0;
        window_done = 1'b1;
      end
      for (int pass = 0; pass < passes; pass++) begin
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
          int first;
          int second;
          int weight;
          first  = next_random(256);
          second = next_random(8) == 0 ? 255 : next_random(256);
          weight = next_random(16) - 8;
          lane_valid[lane]          = next_random(5) != 0;
          lane_first[8*lane +: 8]   = 8'(first);
          lane_second[8*lane +: 8]  = 8'(second);
          lane_weight[4*lane +: 4]  = 4'(weight);
          if (lane_valid[lane])
            total += first * second * weight;
        end
        window_done = pass == passes - 1;
        if (pass < passes - 1 && next_random(3) == 0) begin
          @(negedge clk);
          lane_valid  = '0;
          window_done = 1'b0;
        end
      end
      expected_sum.push_back(total);
      expected_stage.push_back(1);
      if (next_random(3) == 0) begin
        @(negedge clk);
        lane_valid  = '0;
        window_done = 1'b0;
      end
    end
    @(negedge clk);
    lane_valid  = '0;
    window_done = 1'b0;
  endtask

  initial begin
    finished     = 1'b0;
    errors       = 0;
    sums         = 0;
    random_state = SEED;
    rst_n        = 1'b0;
    idle_inputs();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Load the stage-1 weights, word 2b + h of macro g holds w1[b][16g + 8h + k]
    for (int b = 0; b < 75; b++) begin
      for (int v = 0; v < 32; v++) begin
        weights[b][v] = (v % 7 == 0) ? -128 : next_random(256) - 128;
      end
    end
    for (int b = 0; b < 75; b++) begin
      for (int macro = 0; macro < 2; macro++) begin
        for (int half = 0; half < 2; half++) begin
          @(negedge clk);
          w1_write_valid   = 1'b1;
          w1_write_macro   = macro[0];
          w1_write_address = 8'(2 * b + half);
          for (int k = 0; k < 8; k++) begin
            w1_write_data[8*k +: 8] = 8'(weights[b][16 * macro + 8 * half + k]);
          end
        end
      end
    end
    @(negedge clk);
    w1_write_valid = 1'b0;

    // Alternate the stages as the blocks do
    for (int round = 0; round < 12; round++) begin
      stage1_run(1 + next_random(20));
      stage2_run(1 + next_random(8));
    end
    repeat (20) @(negedge clk);
    if (expected_sum.size() != 0) begin
      $display("LANES=%0d: %0d window sums missing", LANES, expected_sum.size());
      errors++;
    end
    finished = 1'b1;
  end

endmodule

module mac_array_tb;

  logic clk = 1'b0;
  logic finished [4];
  int   errors [4];
  int   sums [4];

  always #1 clk = !clk;

  // Stop a bench that hangs
  initial begin
    #200000;
    $display("mac_array_tb: timed out");
    $display("BENCH FAIL");
    $finish;
  end

  mac_array_check #(.LANES(16), .SEED(11)) u_lanes16 (.clk(clk), .finished(finished[0]), .errors(errors[0]), .sums(sums[0]));
  mac_array_check #(.LANES(12), .SEED(22)) u_lanes12 (.clk(clk), .finished(finished[1]), .errors(errors[1]), .sums(sums[1]));
  mac_array_check #(.LANES(13), .SEED(33)) u_lanes13 (.clk(clk), .finished(finished[2]), .errors(errors[2]), .sums(sums[2]));
  mac_array_check #(.LANES(24), .SEED(44)) u_lanes24 (.clk(clk), .finished(finished[3]), .errors(errors[3]), .sums(sums[3]));

  initial begin
    int total_errors;
    $display("mac_array_tb: lanes 16, 12, 13 and 24 against the expected window sums");
    wait (finished[0] && finished[1] && finished[2] && finished[3]);
    total_errors = 0;
    for (int index = 0; index < 4; index++) begin
      $display("mac_array_tb: instance %0d checked %0d window sums, %0d errors", index, sums[index], errors[index]);
      total_errors += errors[index];
    end
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
