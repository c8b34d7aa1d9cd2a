// Stage-2 operand path testbench

module stage2_path_check #(
  parameter int LANES = 16,
  parameter int SEED  = 1
) (
  input  logic clk,
  input  logic start,
  output logic finished,
  output int   errors,
  output int   checks,
  output real  workload_cycles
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
  logic               bank_load_valid;
  logic [11:0]        bank_load_index;
  logic [63:0]        bank_load_data;
  logic [LANES-1:0]   lane_valid;
  logic [LANES*8-1:0] lane_first;
  logic [LANES*8-1:0] lane_second;
  logic [LANES*4-1:0] lane_weight;
  logic               window_done;

  pair_gen #(.LANES(LANES)) u_pair_gen (.*);
  bank_arb #(.LANES(LANES)) u_bank_arb (.*);

  int unsigned random_state;

  function automatic int unsigned next_random(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  function automatic void error(input string message);
    if (errors < 20)
      $display("stage2_path: lanes %0d ERROR %s", LANES, message);
    errors++;
  endfunction

  // Weight banks and the plan's map: bank p mod 10, index 50b + p div 10, 16 nibbles a word
  logic [63:0] memory [10][256];

  function automatic int weight_of(input int b, input int i, input int j);
    int p;
    int index;
    p = i * (63 - i) / 2 + j - i - 1;
    index = 50 * b + p / 10;
    return int'((memory[p % 10][index / 16] >> (4 * (index % 16))) & 64'hf);
  endfunction

  // Block under test
  int  values [32];
  int  index_of_value [256];
  bit  mask [32];
  int  pairs;

  // Windows in flight, the pairs seen in the oldest one and the timing record
  int     expected_windows [$];
  bit     seen [32][32];
  int     seen_count;
  int     window_passes;
  longint cycle;
  longint accept_cycle;
  longint first_output_cycle;
  longint first_done_cycle;
  longint last_done_cycle;
  int     windows_done;
  int     latency;

  // Count passes at the arbiter
  always @(negedge clk) begin
    if (rst_n && pass_valid && pass_taken) begin
      window_passes++;
      if (pass_last) begin
        checks++;
        if (window_passes != ((pairs == 0) ? 1 : (pairs + LANES - 1) / LANES))
          error($sformatf("window took %0d passes for %0d pairs", window_passes, pairs));
        window_passes = 0;
      end
    end
  end

  // Check every output lane against the reference, sampling after the inputs of the cycle are set
  always @(negedge clk) begin
    int i;
    int j;
    int b;
    #2;
    cycle++;
    if (rst_n && window_request && window_accept && accept_cycle < 0)
      accept_cycle = cycle;
    if (rst_n && (lane_valid != '0 || window_done)) begin
      if (first_output_cycle < 0)
        first_output_cycle = cycle;
      if (expected_windows.size() == 0) begin
        error($sformatf("cycle %0d output with no window outstanding", cycle));
      end else begin
        b = expected_windows[0];
        for (int l = 0; l < LANES; l++) begin
          if (lane_valid[l]) begin
            checks++;
            i = index_of_value[lane_first[l*8 +: 8]];
            j = index_of_value[lane_second[l*8 +: 8]];
            if (i < 0 || j < 0 || i >= j || !mask[i] || !mask[j])
              error($sformatf("window %0d lane %0d values %0d %0d are no selected pair", b, l,
                              lane_first[l*8 +: 8], lane_second[l*8 +: 8]));
            else if (seen[i][j])
              error($sformatf("window %0d pair (%0d,%0d) given twice", b, i, j));
            else if (lane_weight[l*4 +: 4] !== 4'(weight_of(b, i, j)))
              error($sformatf("window %0d pair (%0d,%0d) weight %0d, expected %0d", b, i, j,
                              lane_weight[l*4 +: 4], weight_of(b, i, j)));
            if (i >= 0 && j >= 0) begin
              seen[i][j] = 1;
              seen_count++;
            end
          end
        end
        if (window_done) begin
          checks++;
          if (seen_count != pairs)
            error($sformatf("window %0d gave %0d of %0d pairs", b, seen_count, pairs));
          for (int x = 0; x < 32; x++) for (int y = 0; y < 32; y++) seen[x][y] = 0;
          seen_count = 0;
          void'(expected_windows.pop_front());
          if (first_done_cycle < 0)
            first_done_cycle = cycle;
          last_done_cycle = cycle;
          windows_done++;
        end
      end
    end
  end

  task automatic send_window(input int b);
    window_request  = 1'b1;
    window_position = 7'(b);
    while (!window_accept) @(negedge clk);
    expected_windows.push_back(b);
    @(negedge clk);
    window_request = 1'b0;
  endtask

  task automatic load_banks();
    for (int index = 0; index < 4096; index++) begin
      if (index[11:8] < 10 || next_random(16) == 0) begin
        bank_load_valid = 1'b1;
        bank_load_index = 12'(index);
        bank_load_data  = {32'(next_random(32'hffffffff)), 32'(next_random(32'hffffffff))};
        if (index[11:8] < 10)
          memory[index[11:8]][index[7:0]] = bank_load_data;
        @(negedge clk);
      end
    end
    bank_load_valid = 1'b0;
  endtask

  task automatic set_mask_count(input int count);
    int chosen;
    int v;
    for (int x = 0; x < 32; x++) mask[x] = 0;
    chosen = 0;
    while (chosen < count) begin
      v = next_random(32);
      if (!mask[v]) begin
        mask[v] = 1;
        chosen++;
      end
    end
  endtask

  // Score one block: windows back to back, or with gaps, and return the cycles between the first and last window
  task automatic run_block(input string name, input int windows, input bit gaps, output longint span);
    int order [256];
    int swap;
    int other;
    int timeout;
    int selected;

    for (int v = 0; v < 256; v++) begin
      order[v] = v;
      index_of_value[v] = -1;
    end
    for (int v = 255; v > 0; v--) begin
      other = next_random(v + 1);
      swap = order[v];
      order[v] = order[other];
      order[other] = swap;
    end
    selected = 0;
    for (int v = 0; v < 32; v++) begin
      values[v] = order[v];
      index_of_value[order[v]] = v;
      block_values[v*8 +: 8] = 8'(order[v]);
      block_mask[v] = mask[v];
      selected += mask[v];
    end
    pairs = selected * (selected - 1) / 2;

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

    accept_cycle       = -1;
    first_output_cycle = -1;
    first_done_cycle   = -1;
    windows_done       = 0;
    for (int w = 0; w < windows; w++) begin
      send_window((w == 0) ? 0 : (w == 1) ? 74 : next_random(75));
      if (gaps && next_random(4) == 0)
        repeat (next_random(12)) @(negedge clk);
    end
    timeout = 0;
    while (expected_windows.size() != 0 && timeout < 50000) begin
      @(negedge clk);
      timeout++;
    end
    if (expected_windows.size() != 0) begin
      error($sformatf("%s: %0d windows never finished", name, expected_windows.size()));
      expected_windows.delete();
    end
    latency = int'(first_output_cycle - accept_cycle);
    span = last_done_cycle - first_done_cycle;
    $display("stage2_path: lanes %0d %-10s selected %2d pairs %3d passes %2d, %6.2f cycles a window, latency %0d",
             LANES, name, selected, pairs, (pairs == 0) ? 1 : (pairs + LANES - 1) / LANES,
             (windows > 1) ? real'(span) / real'(windows - 1) : 0.0, latency);
  endtask

  initial begin
    longint span;
    longint workload_span;
    int     workload_windows;
    finished         = 1'b0;
    errors           = 0;
    checks           = 0;
    random_state     = 32'h7f4a7c15 ^ SEED;
    cycle            = 0;
    seen_count       = 0;
    window_passes    = 0;
    rst_n            = 1'b0;
    pairs_load       = 1'b0;
    block_values     = '0;
    block_mask       = '0;
    window_request   = 1'b0;
    window_position  = '0;
    bank_load_valid  = 1'b0;
    bank_load_index  = '0;
    bank_load_data   = '0;
    for (int x = 0; x < 32; x++) for (int y = 0; y < 32; y++) seen[x][y] = 0;
    wait (start);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    load_banks();

    // Edge cases
    set_mask_count(0);
    run_block("none", 6, 0, span);
    set_mask_count(1);
    run_block("one", 6, 0, span);
    set_mask_count(2);
    run_block("two", 6, 1, span);
    set_mask_count(32);
    run_block("all", 8, 0, span);
    for (int v = 0; v < 32; v++) mask[v] = (v == 0 || v == 1 || v == 11 || v == 21 || v == 31);
    run_block("one bank", 8, 0, span);

    // Random masks, with and without request gaps
    for (int n = 0; n < 40; n++) begin
      for (int v = 0; v < 32; v++) mask[v] = next_random(3) == 0;
      run_block("random", 10, n % 2, span);
    end

    // Workload of the plan: 64 pairs a block on average (12 values in 9 blocks of 11, 11 in 2), 19 windows a block
    workload_span = 0;
    workload_windows = 0;
    for (int n = 0; n < 176; n++) begin
      set_mask_count((n % 11 < 2) ? 11 : 12);
      run_block("workload", 19, 0, span);
      workload_span += span;
      workload_windows += 18;
    end
    workload_cycles = real'(workload_span) / real'(workload_windows);
    $display("stage2_path: lanes %0d workload of 64 pairs a block: %.2f cycles a window", LANES, workload_cycles);

    $display("stage2_path: lanes %0d %0d checks, %0d errors", LANES, checks, errors);
    finished = 1'b1;
  end

endmodule

module stage2_path_tb;

  logic clk = 1'b0;
  logic start [3];
  logic finished [3];
  int   errors [3];
  int   checks [3];
  real  workload_cycles [3];

  always #5 clk = !clk;

  stage2_path_check #(.LANES(12), .SEED(31)) u_lanes12 (.clk(clk), .start(start[0]), .finished(finished[0]),
                                                        .errors(errors[0]), .checks(checks[0]),
                                                        .workload_cycles(workload_cycles[0]));
  stage2_path_check #(.LANES(16), .SEED(37)) u_lanes16 (.clk(clk), .start(start[1]), .finished(finished[1]),
                                                        .errors(errors[1]), .checks(checks[1]),
                                                        .workload_cycles(workload_cycles[1]));
  stage2_path_check #(.LANES(24), .SEED(41)) u_lanes24 (.clk(clk), .start(start[2]), .finished(finished[2]),
                                                        .errors(errors[2]), .checks(checks[2]),
                                                        .workload_cycles(workload_cycles[2]));

  initial begin
    int total_errors;
    $display("stage2_path_tb: pairs, weights and window order of pair_gen and bank_arb against the plan, lanes 12, 16 and 24");
    for (int run = 0; run < 3; run++) start[run] = 1'b0;
    total_errors = 0;
    for (int run = 0; run < 3; run++) begin
      start[run] = 1'b1;
      wait (finished[run]);
      total_errors += errors[run];
    end
    $display("stage2_path_tb: cycles a window at 64 pairs: %.2f at 12 lanes, %.2f at 16, %.2f at 24",
             workload_cycles[0], workload_cycles[1], workload_cycles[2]);
    // The plan budgets about 7.5 cycles a window at 16 lanes, and one bubble a window would add a whole cycle
    if (workload_cycles[1] > 7.6) begin
      $display("stage2_path_tb: ERROR %.2f cycles a window at 16 lanes is above the plan's 7.5", workload_cycles[1]);
      total_errors++;
    end
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors);
    $finish;
  end

endmodule
