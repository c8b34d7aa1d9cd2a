// Bank arbiter testbench

module bank_arb_check #(
  parameter int LANES = 16,
  parameter int SEED  = 1
) (
  input  logic clk,
  input  logic start,
  output logic finished,
  output int   errors,
  output int   checks
);

  localparam int LATENCY = 3;

  logic               rst_n;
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

  bank_arb #(.LANES(LANES)) dut (.*);

  int unsigned random_state;

  function automatic int unsigned next_random(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  function automatic void error(input string message);
    if (errors < 20)
      $display("bank_arb: lanes %0d ERROR %s", LANES, message);
    errors++;
  endfunction

  // Bank contents as loaded
  logic [63:0] memory [10][256];

  // A pass as the pair generator gives it
  typedef struct {
    bit       last;
    int       base;
    bit       valid [LANES];
    int       first [LANES];
    int       second [LANES];
    int       bank [LANES];
    int       offset [LANES];
    int       nibble [LANES];
  } pass_t;

  // One expected output cycle
  typedef struct {
    longint   cycle;
    bit       done;
    bit       valid [LANES];
    int       first [LANES];
    int       second [LANES];
    int       weight [LANES];
  } output_t;

  pass_t   passes [$];
  output_t expected [$];
  longint  cycle;
  bit      fresh;
  bit      remaining [5];
  int      row;
  bit      served [LANES];
  int      pass_cycles;
  int      idle_percent;
  int      cycles_this_pass;

  // Cycles a pass needs: the row of lane 0 first, then every other word row that its lanes use
  function automatic int pass_cost(input pass_t pass);
    bit used [5];
    int count;
    for (int g = 0; g < 5; g++) begin
      used[g] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (pass.valid[l])
        used[pass.offset[l]] = 1;
    end
    count = 1;
    for (int g = 0; g < 5; g++) begin
      if (used[g] && g != pass.offset[0])
        count++;
    end
    return count;
  endfunction

  // Present passes, model the grants and check the outputs
  always @(negedge clk) begin
    output_t entry;
    pass_t   pass;
    bit      model_taken;
    bit      any_left;
    cycle++;

    // Outputs that the registers show now
    if (rst_n) begin
      if (expected.size() != 0 && expected[0].cycle == cycle) begin
        entry = expected.pop_front();
        checks++;
        if (window_done !== entry.done)
          error($sformatf("cycle %0d window done %b", cycle, window_done));
        for (int l = 0; l < LANES; l++) begin
          if (lane_valid[l] !== entry.valid[l]) begin
            error($sformatf("cycle %0d lane %0d valid %b", cycle, l, lane_valid[l]));
          end else if (entry.valid[l]) begin
            if (lane_first[l*8 +: 8] !== 8'(entry.first[l]) || lane_second[l*8 +: 8] !== 8'(entry.second[l]))
              error($sformatf("cycle %0d lane %0d values %0d %0d", cycle, l, lane_first[l*8 +: 8], lane_second[l*8 +: 8]));
            if (lane_weight[l*4 +: 4] !== 4'(entry.weight[l]))
              error($sformatf("cycle %0d lane %0d weight %0d, expected %0d", cycle, l, lane_weight[l*4 +: 4],
                              entry.weight[l]));
          end
        end
      end else if (lane_valid !== '0 || window_done !== 1'b0) begin
        error($sformatf("cycle %0d output with none expected", cycle));
      end
    end

    // Next pass, or an idle cycle
    pass_valid = 1'b0;
    if (rst_n && passes.size() != 0 && (!fresh || next_random(100) >= idle_percent)) begin
      pass = passes[0];
      pass_valid     = 1'b1;
      pass_last      = pass.last;
      pass_word_base = 8'(pass.base);
      for (int l = 0; l < LANES; l++) begin
        pass_lane_valid[l]         = pass.valid[l];
        pass_first[l*8 +: 8]       = 8'(pass.first[l]);
        pass_second[l*8 +: 8]      = 8'(pass.second[l]);
        pass_bank[l*4 +: 4]        = 4'(pass.bank[l]);
        pass_word_offset[l*3 +: 3] = 3'(pass.offset[l]);
        pass_nibble[l*4 +: 4]      = 4'(pass.nibble[l]);
      end

      // Every bank reads the same word row and serves every lane in it: lane 0's row first, then upwards
      if (fresh) begin
        for (int g = 0; g < 5; g++) begin
          remaining[g] = 0;
        end
        for (int l = 0; l < LANES; l++) begin
          served[l] = 0;
          if (pass.valid[l])
            remaining[pass.offset[l]] = 1;
        end
        cycles_this_pass = 0;
        row = pass.offset[0];
      end else begin
        row = -1;
        for (int g = 4; g >= 0; g--) begin
          if (remaining[g])
            row = g;
        end
      end
      remaining[row] = 0;
      any_left = 0;
      for (int g = 0; g < 5; g++) begin
        any_left |= remaining[g];
      end
      model_taken = !any_left;
      cycles_this_pass++;
      entry.cycle = cycle + LATENCY;
      entry.done  = model_taken && pass.last;
      for (int l = 0; l < LANES; l++) begin
        entry.valid[l]  = pass.valid[l] && pass.offset[l] == row;
        entry.first[l]  = pass.first[l];
        entry.second[l] = pass.second[l];
        entry.weight[l] = int'((memory[pass.bank[l]][pass.base + pass.offset[l]] >> (4 * pass.nibble[l])) & 64'hf);
        if (entry.valid[l]) begin
          if (served[l]) error($sformatf("cycle %0d lane %0d served twice", cycle, l));
          served[l] = 1;
        end
      end
      expected.push_back(entry);

      // The arbiter must release the pass in the same cycle as the model
      #1;
      checks++;
      if (pass_taken !== model_taken)
        error($sformatf("cycle %0d pass taken %b, expected %b", cycle, pass_taken, model_taken));
      if (model_taken) begin
        if (cycles_this_pass != pass_cost(pass))
          error($sformatf("pass took %0d cycles, expected %0d", cycles_this_pass, pass_cost(pass)));
        pass_cycles += cycles_this_pass;
        void'(passes.pop_front());
      end
      fresh = model_taken;
    end
  end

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

  // Pass shapes
  localparam int SHAPE_RANDOM   = 0;
  localparam int SHAPE_ONE_BANK = 1;
  localparam int SHAPE_ONE_WORD = 2;
  localparam int SHAPE_ROW      = 3;
  localparam int SHAPE_EMPTY    = 4;
  localparam int SHAPE_SINGLE   = 5;
  localparam int SHAPE_ANY      = 6;

  // Lanes as the pair generator fills them: a valid prefix with word offsets that never fall
  function automatic pass_t make_pass(input int shape, input bit last);
    pass_t pass;
    int bank;
    int offset;
    int count;
    int row;
    pass.last = last;
    pass.base = next_random(252);
    bank      = next_random(10);
    offset    = next_random(5);
    count     = 1 + next_random(LANES);
    row       = next_random(5);
    for (int l = 0; l < LANES; l++) begin
      if (row < 4 && next_random(LANES / 2) == 0)
        row = row + 1 + next_random(4 - row);
      pass.valid[l]  = 1;
      pass.first[l]  = next_random(256);
      pass.second[l] = next_random(256);
      pass.bank[l]   = next_random(10);
      pass.offset[l] = row;
      pass.nibble[l] = next_random(16);
      case (shape)
        SHAPE_RANDOM:   pass.valid[l] = l < count;
        SHAPE_ANY: begin
          pass.valid[l]  = next_random(8) != 0;
          pass.offset[l] = next_random(5);
        end
        SHAPE_ONE_BANK: pass.bank[l] = bank;
        SHAPE_ONE_WORD: begin
          pass.bank[l]   = bank;
          pass.offset[l] = offset;
        end
        SHAPE_ROW:      pass.offset[l] = offset;
        SHAPE_EMPTY:    pass.valid[l] = 0;
        SHAPE_SINGLE:   pass.valid[l] = l == 0;
        default:        ;
      endcase
    end
    return pass;
  endfunction

  task automatic run_shape(input string name, input int shape, input int count, input int idle);
    int total_cycles;
    pass_t pass;
    int timeout;
    idle_percent = idle;
    total_cycles = 0;
    for (int n = 0; n < count; n++) begin
      pass = make_pass(shape, next_random(3) == 0 || n == count - 1);
      total_cycles += pass_cost(pass);
      passes.push_back(pass);
    end
    pass_cycles = 0;
    timeout = 0;
    while ((passes.size() != 0 || expected.size() != 0) && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    if (passes.size() != 0 || expected.size() != 0)
      error($sformatf("%s: %0d passes and %0d outputs left over", name, passes.size(), expected.size()));
    $display("bank_arb: lanes %0d %-18s %4d passes, %.2f cycles a pass", LANES, name, count,
             real'(pass_cycles) / real'(count));
  endtask

  initial begin
    finished        = 1'b0;
    errors          = 0;
    checks          = 0;
    random_state    = 32'h2545f491 ^ SEED;
    cycle           = 0;
    fresh           = 1'b1;
    rst_n           = 1'b0;
    pass_valid      = 1'b0;
    pass_last       = 1'b0;
    pass_word_base  = '0;
    pass_lane_valid = '0;
    pass_first      = '0;
    pass_second     = '0;
    pass_bank       = '0;
    pass_word_offset = '0;
    pass_nibble     = '0;
    bank_load_valid = 1'b0;
    bank_load_index = '0;
    bank_load_data  = '0;
    wait (start);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Fill every word of the ten banks, with dropped loads to banks 10 to 15 in between
    load_banks();
    $display("bank_arb: lanes %0d banks loaded", LANES);

    run_shape("empty", SHAPE_EMPTY, 20, 0);
    run_shape("single lane", SHAPE_SINGLE, 50, 0);
    run_shape("one bank", SHAPE_ONE_BANK, 200, 0);
    run_shape("one word", SHAPE_ONE_WORD, 200, 0);
    run_shape("one offset", SHAPE_ROW, 200, 20);
    run_shape("random", SHAPE_RANDOM, 2000, 0);
    run_shape("unordered", SHAPE_ANY, 500, 0);
    run_shape("random with gaps", SHAPE_RANDOM, 1000, 40);

    // Reload part of the banks between blocks and read again
    load_banks();
    run_shape("after reload", SHAPE_RANDOM, 500, 10);

    $display("bank_arb: lanes %0d %0d checks, %0d errors", LANES, checks, errors);
    finished = 1'b1;
  end

endmodule

module bank_arb_tb;

  logic clk = 1'b0;
  logic start [3];
  logic finished [3];
  int   errors [3];
  int   checks [3];

  always #5 clk = !clk;

  bank_arb_check #(.LANES(12), .SEED(21)) u_lanes12 (.clk(clk), .start(start[0]), .finished(finished[0]),
                                                     .errors(errors[0]), .checks(checks[0]));
  bank_arb_check #(.LANES(16), .SEED(23)) u_lanes16 (.clk(clk), .start(start[1]), .finished(finished[1]),
                                                     .errors(errors[1]), .checks(checks[1]));
  bank_arb_check #(.LANES(24), .SEED(29)) u_lanes24 (.clk(clk), .start(start[2]), .finished(finished[2]),
                                                     .errors(errors[2]), .checks(checks[2]));

  initial begin
    int total_errors;
    $display("bank_arb_tb: grants, merges, weights and output timing against a cycle model, lanes 12, 16 and 24");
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
