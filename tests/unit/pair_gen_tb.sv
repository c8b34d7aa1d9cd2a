// Pair generator testbench

module pair_gen_check #(
  parameter int LANES = 16,
  parameter int SEED  = 1
) (
  input  logic clk,
  input  logic start,
  output logic finished,
  output int   errors,
  output int   checks
);

  logic               rst_n;
  logic               pairs_load;
  logic [255:0]       block_values;
  logic [31:0]        block_mask;
  logic               pairs_ready;
  logic [8:0]         pair_total;
  logic               window_request;
  logic [6:0]         window_position;
  logic               window_accept;
  logic               pass_valid;
  logic               pass_taken;
  logic               pass_last;
  logic [7:0]         pass_word_base;
  logic [LANES-1:0]   pass_lane_valid;
  logic [LANES*8-1:0] pass_first;
  logic [LANES*8-1:0] pass_second;
  logic [LANES*4-1:0] pass_bank;
  logic [LANES*3-1:0] pass_word_offset;
  logic [LANES*4-1:0] pass_nibble;

  pair_gen #(.LANES(LANES)) dut (.*);

  int unsigned random_state;

  function automatic int unsigned next_random(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  // Block under test and its pairs in lexicographic order
  int values [32];
  bit mask [32];
  int pair_i [496];
  int pair_j [496];
  int pairs;

  function automatic void build_pairs();
    pairs = 0;
    for (int i = 0; i < 32; i++) begin
      for (int j = i + 1; j < 32; j++) begin
        if (mask[i] && mask[j]) begin
          pair_i[pairs] = i;
          pair_j[pairs] = j;
          pairs++;
        end
      end
    end
  endfunction

  // Windows in flight and the checker's place in the oldest one
  int expected_windows [$];
  int window_cursor;
  int window_passes;
  int stall_percent;
  longint cycle;
  longint first_pass_cycle;
  longint last_pass_cycle;
  int passes_seen;

  function automatic void error(input string message);
    if (errors < 20)
      $display("pair_gen: lanes %0d ERROR %s", LANES, message);
    errors++;
  endfunction

  task automatic check_pass();
    int b;
    int t;
    int p;
    int index;
    int expected_passes;
    if (expected_windows.size() == 0) begin
      error("pass with no window outstanding");
      return;
    end
    b = expected_windows[0];
    for (int l = 0; l < LANES; l++) begin
      t = window_cursor + l;
      checks++;
      if (pass_lane_valid[l] !== (t < pairs)) begin
        error($sformatf("window %0d pass %0d lane %0d valid %b", b, window_passes, l, pass_lane_valid[l]));
      end else if (t < pairs) begin
        p = pair_i[t] * (63 - pair_i[t]) / 2 + pair_j[t] - pair_i[t] - 1;
        index = 50 * b + p / 10;
        if (pass_first[l*8 +: 8] !== 8'(values[pair_i[t]]) || pass_second[l*8 +: 8] !== 8'(values[pair_j[t]]))
          error($sformatf("window %0d pair (%0d,%0d) lane %0d values %0d %0d", b, pair_i[t], pair_j[t], l,
                          pass_first[l*8 +: 8], pass_second[l*8 +: 8]));
        if (pass_bank[l*4 +: 4] !== 4'(p % 10) || 32'(pass_word_base) + 32'(pass_word_offset[l*3 +: 3]) != index / 16 ||
            pass_nibble[l*4 +: 4] !== 4'(index % 16))
          error($sformatf("window %0d pair (%0d,%0d) p %0d lane %0d bank %0d word %0d nibble %0d", b, pair_i[t],
                          pair_j[t], p, l, pass_bank[l*4 +: 4], pass_word_base + pass_word_offset[l*3 +: 3],
                          pass_nibble[l*4 +: 4]));
      end
    end
    window_cursor += LANES;
    window_passes++;
    passes_seen++;
    if (first_pass_cycle < 0)
      first_pass_cycle = cycle;
    last_pass_cycle = cycle;
    if (pass_last !== (window_cursor >= pairs))
      error($sformatf("window %0d pass %0d last %b", b, window_passes, pass_last));
    if (pass_last) begin
      expected_passes = (pairs == 0) ? 1 : (pairs + LANES - 1) / LANES;
      checks++;
      if (window_passes != expected_passes)
        error($sformatf("window %0d took %0d passes for %0d pairs", b, window_passes, pairs));
      void'(expected_windows.pop_front());
      window_cursor = 0;
      window_passes = 0;
    end
  endtask

  // Take passes, now and then after a stall
  always @(negedge clk) begin
    cycle++;
    pass_taken = pass_valid && rst_n && (next_random(100) >= stall_percent);
    if (pass_taken)
      check_pass();
  end

  task automatic send_window(input int b);
    window_request  = 1'b1;
    window_position = 7'(b);
    while (!window_accept) @(negedge clk);
    expected_windows.push_back(b);
    @(negedge clk);
    window_request = 1'b0;
  endtask

  task automatic run_block(input string name, input int windows, input int stall);
    int order [256];
    int swap;
    int other;
    int timeout;
    int selected;
    int block_passes;

    // Distinct values, so each output pair names its indices
    for (int v = 0; v < 256; v++) order[v] = v;
    for (int v = 255; v > 0; v--) begin
      other = next_random(v + 1);
      swap = order[v];
      order[v] = order[other];
      order[other] = swap;
    end
    selected = 0;
    for (int v = 0; v < 32; v++) begin
      values[v] = order[v];
      block_values[v*8 +: 8] = 8'(order[v]);
      block_mask[v] = mask[v];
      selected += mask[v];
    end
    build_pairs();

    // Load the block and wait for its compacted list
    pairs_load = 1'b1;
    @(negedge clk);
    pairs_load = 1'b0;
    timeout = 0;
    while (!pairs_ready && timeout < 100) begin
      @(negedge clk);
      timeout++;
    end
    checks++;
    if (!pairs_ready || pair_total != 9'(pairs))
      error($sformatf("%s: ready %b pair total %0d, expected %0d", name, pairs_ready, pair_total, pairs));

    // Request windows back to back, then wait for their passes
    stall_percent = stall;
    first_pass_cycle = -1;
    passes_seen = 0;
    send_window(0);
    send_window(74);
    for (int w = 2; w < windows; w++) begin
      send_window(next_random(75));
      if (stall != 0 && next_random(8) == 0) @(negedge clk);
    end
    timeout = 0;
    while (expected_windows.size() != 0 && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (expected_windows.size() != 0) begin
      error($sformatf("%s: %0d windows never finished", name, expected_windows.size()));
      expected_windows.delete();
    end
    block_passes = (pairs == 0) ? 1 : (pairs + LANES - 1) / LANES;
    $display("pair_gen: lanes %0d %-12s selected %2d pairs %3d passes a window %2d, %0d windows in %0d cycles", LANES,
             name, selected, pairs, block_passes, windows, last_pass_cycle - first_pass_cycle + 1);

    // Without stalls a pass leaves every cycle
    if (stall == 0) begin
      checks++;
      if (last_pass_cycle - first_pass_cycle + 1 != passes_seen)
        error($sformatf("%s: %0d passes took %0d cycles", name, passes_seen, last_pass_cycle - first_pass_cycle + 1));
    end
  endtask

  task automatic set_mask_count(input int count);
    int chosen;
    for (int v = 0; v < 32; v++) mask[v] = 0;
    chosen = 0;
    while (chosen < count) begin
      int v;
      v = next_random(32);
      if (!mask[v]) begin
        mask[v] = 1;
        chosen++;
      end
    end
  endtask

  initial begin
    finished        = 1'b0;
    errors          = 0;
    checks          = 0;
    random_state    = 32'h9e3779b9 ^ SEED;
    cycle           = 0;
    window_cursor   = 0;
    window_passes   = 0;
    stall_percent   = 0;
    rst_n           = 1'b0;
    pairs_load      = 1'b0;
    block_values    = '0;
    block_mask      = '0;
    window_request  = 1'b0;
    window_position = '0;
    wait (start);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Edge cases: none, one, two and all selected, and the two ends of the index range
    set_mask_count(0);
    run_block("none", 4, 0);
    set_mask_count(1);
    run_block("one", 4, 0);
    set_mask_count(2);
    run_block("two", 4, 30);
    set_mask_count(32);
    run_block("all", 6, 0);
    run_block("all stalled", 4, 60);
    for (int v = 0; v < 32; v++) mask[v] = (v == 0 || v == 31);
    run_block("ends", 4, 0);
    for (int v = 0; v < 32; v++) mask[v] = (v < 16);
    run_block("low half", 4, 0);
    for (int v = 0; v < 32; v++) mask[v] = (v >= 16);
    run_block("high half", 4, 20);

    // Every count of selected values, then random masks with stalls
    for (int n = 3; n < 32; n++) begin
      set_mask_count(n);
      run_block("count", 5, 0);
    end
    for (int b = 0; b < 30; b++) begin
      for (int v = 0; v < 32; v++) mask[v] = next_random(2);
      run_block("random", 6, 10 * next_random(6));
    end

    $display("pair_gen: lanes %0d %0d lane checks, %0d errors", LANES, checks, errors);
    finished = 1'b1;
  end

endmodule

module pair_gen_tb;

  logic clk = 1'b0;
  logic start [3];
  logic finished [3];
  int   errors [3];
  int   checks [3];

  always #1 clk = !clk;

  pair_gen_check #(.LANES(12), .SEED(11)) u_lanes12 (.clk(clk), .start(start[0]), .finished(finished[0]),
                                                     .errors(errors[0]), .checks(checks[0]));
  pair_gen_check #(.LANES(16), .SEED(13)) u_lanes16 (.clk(clk), .start(start[1]), .finished(finished[1]),
                                                     .errors(errors[1]), .checks(checks[1]));
  pair_gen_check #(.LANES(24), .SEED(17)) u_lanes24 (.clk(clk), .start(start[2]), .finished(finished[2]),
                                                     .errors(errors[2]), .checks(checks[2]));

  initial begin
    int total_errors;
    $display("pair_gen_tb: pair order, values, banks, words and passes against the plan, lanes 12, 16 and 24");
    for (int run = 0; run < 3; run++) start[run] = 1'b0;
    total_errors = 0;
    for (int run = 0; run < 3; run++) begin
      start[run] = 1'b1;
      wait (finished[run]);
      total_errors += errors[run];
    end
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors);
    $finish;
  end

endmodule
