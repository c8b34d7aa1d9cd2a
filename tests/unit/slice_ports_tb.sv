// Slice testbench at the slice's ports

`timescale 1ns/1ps

module slice_ports_tb;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_kind = '0;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  wire         in_credit;
  logic        cfg_valid = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  wire         det_valid;
  wire  [63:0] det_data;
  logic        det_ready = 1'b0;
  wire         busy;
  wire  [3:0]  scan_out;

  pde_slice dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_kind   (in_kind),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_credit (in_credit),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .det_valid (det_valid),
    .det_data  (det_data),
    .det_ready (det_ready),
    .busy      (busy),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // Stimulus lines, as tests/unit/gen_slice_cases.py writes them
  localparam int OP_WORD = 0;
  localparam int OP_CONFIG = 1;
  localparam int OP_RECORD = 3;
  localparam int OP_LEVEL_END = 4;
  localparam int OP_CREDITS = 6;
  localparam int OP_LEVEL_CYCLES = 7;

  string  case_name = "sparse";
  real    period_ns = 0.941;
  int     errors = 0;
  longint cycle = 0;
  longint last_activity = 0;
  int     credits = 0;
  int     row_words = 0;
  int     words_sent = 0;
  int     random_state = 5;
  longint level_start_cycle = 0;
  longint level_cycles = 0;
  int     levels_done = 0;
  int     records_seen = 0;
  logic [63:0] expected [$];
  logic [63:0] received [$];

  // Clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  // Count cycles, credits and taken records; inputs change and outputs are read at the falling edge
  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(negedge core_clk) begin
    if (rst_n) begin
      if (in_credit === 1'b1)
        credits++;
      det_ready = next_random(4) != 0;
      if (det_valid === 1'b1 && det_ready) begin
        received.push_back(det_data);
        records_seen++;
        last_activity = cycle;
        if (det_data[63:61] == 3'd2)
          level_cycles = cycle - level_start_cycle;
      end
    end
  end

  // Watchdogs on simulated time and on progress
  initial begin
    longint limit_us;
    limit_us = 400;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge core_clk) begin
    if (cycle - last_activity > 50000) begin
      fail("no input taken and no record out for 50000 cycles");
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic wait_idle();
    while (busy !== 1'b0)
      @(negedge core_clk);
  endtask

  // Compare the level's records, in order, up to its end-of-level record
  task automatic end_level();
    logic [63:0] got;
    logic [63:0] want;
    while (received.size() == 0 || received[$][63:61] != 3'd2)
      @(negedge core_clk);
    while (received.size() != 0 || expected.size() != 0) begin
      got = (received.size() != 0) ? received.pop_front() : '1;
      want = (expected.size() != 0) ? expected.pop_front() : '1;
      if (got !== want)
        fail($sformatf("record %016h, expected %016h", got, want));
    end
    repeat (2) @(negedge core_clk);
    if (busy !== 1'b0)
      fail("busy high after the end-of-level record");
    levels_done++;
    $display("slice_ports_tb: level %0d ended after %0d cycles, %0d records so far, %0d credits held", levels_done,
             level_cycles, records_seen, credits);
  endtask

  initial begin
    string path;
    string title;
    int file;
    int op;

    void'($value$plusargs("case=%s", case_name));
    path = {"tests/cases/unit/slice_ports/", case_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: can't open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    void'($fgets(title, file));
    $display("slice_ports_tb: case %s, core period %0.3f ns", path, period_ns);

    // Synchronous reset over a few edges
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);

    while ($fscanf(file, "%h", op) == 1) begin
      case (op)
        OP_WORD: begin
          int kind;
          logic [63:0] data;
          void'($fscanf(file, "%h %h", kind, data));

          // Send a pixel word only against a credit; headers and loads only to an idle slice
          if (kind == 0) begin
            while (credits == 0)
              @(negedge core_clk);
            credits--;
            in_last = row_words != 0 && ((words_sent % row_words) == row_words - 1);
            words_sent++;
          end else begin
            in_last = 1'b0;
            if (kind == 1 || kind == 2)
              wait_idle();
          end
          if (kind == 1) begin
            credits = 0;
            row_words = 0;
            words_sent = 0;
            level_start_cycle = cycle;
          end
          in_valid = 1'b1;
          in_kind = 2'(kind);
          in_data = data;
          @(negedge core_clk);
          last_activity = cycle;
          in_valid = 1'b0;
          in_last = 1'b0;
        end
        OP_CONFIG: begin
          int address;
          logic [31:0] data;
          void'($fscanf(file, "%h %h", address, data));
          wait_idle();
          cfg_valid = 1'b1;
          cfg_addr = 8'(address);
          cfg_data = data;
          @(negedge core_clk);
          cfg_valid = 1'b0;
        end
        OP_RECORD: begin
          logic [63:0] record;
          void'($fscanf(file, "%h", record));
          expected.push_back(record);
        end
        OP_LEVEL_END: begin
          int unused;
          void'($fscanf(file, "%h", unused));
          end_level();
        end
        OP_CREDITS: begin
          int count;
          void'($fscanf(file, "%h", count));
          credits = count;
          row_words = count / 6;
        end
        OP_LEVEL_CYCLES: begin
          int count;
          void'($fscanf(file, "%h", count));
          if (level_cycles != count)
            fail($sformatf("level %0d took %0d cycles, the recorded schedule %0d", levels_done, level_cycles, count));
        end
        default: fail($sformatf("unknown line %0d in %s", op, path));
      endcase
    end
    $fclose(file);

    if (levels_done == 0)
      fail("no level in the case");
    $display("slice_ports_tb: %0d levels, %0d records, %0d errors", levels_done, records_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
