// Slice testbench against the reference model

module pde_slice_tb;

  localparam int LANES = 16;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = !clk;

  logic        in_valid;
  logic [1:0]  in_kind;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_credit;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        det_valid;
  logic [63:0] det_data;
  logic        det_ready;
  logic        busy;
  logic [3:0]  scan_out;
  logic        gate_enable;
  logic        slice_clk;

  // Gate the slice clock as the top does: open for a word or write, while busy and in reset
  assign gate_enable = busy | in_valid | cfg_valid | !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (slice_clk)
  );

  pde_slice #(.LANES(LANES)) dut (
    .core_clk  (slice_clk),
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

  int errors = 0;
  int cycle = 0;
  int random_state = 9;
  int credits = 0;
  int row_words = 0;
  int gated_cycles = 0;
  logic [63:0] expected [$];
  int records_seen = 0;

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!gate_enable)
      gated_cycles++;
  end

  // Count the credits that the slice returns
  always @(posedge slice_clk) begin
    if (rst_n && in_credit)
      credits++;
  end

  // Take records with back-pressure and compare them in order
  always @(negedge clk) begin
    det_ready = next_random(4) != 0;
  end

  // Collect records, compared with the model's at each level end
  logic [63:0] received [$];
  int          ends_seen = 0;

  always @(posedge slice_clk) begin
    if (rst_n && det_valid && det_ready) begin
      received.push_back(det_data);
      if (det_data[63:61] == 3'd2)
        ends_seen++;
      records_seen++;
    end
  end

  initial begin
    #20000000;
    $display("ERROR: pde_slice_tb timed out with %0d records outstanding", expected.size());
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string case_name;
    string path;
    string header_line;
    int file;
    int op;
    int word_index;
    int level_start_cycle;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "levels";
    path = {"tests/cases/unit/pde_slice/", case_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: can't open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    void'($fgets(header_line, file));
    $display("pde_slice_tb: whole slice, LANES=%0d, case %s", LANES, path);

    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_last   = 1'b0;
    cfg_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    word_index = 0;
    level_start_cycle = 0;
    while ($fscanf(file, "%h", op) == 1) begin
      case (op)
        0: begin
          int kind;
          logic [63:0] data;
          void'($fscanf(file, "%h %h", kind, data));

          // Send a pixel word only against a credit, with a random gap now and then
          if (kind == 0) begin
            while (credits == 0 || next_random(16) == 0) begin
              @(negedge clk);
            end
            credits--;
            in_last = row_words != 0 && (word_index % row_words) == row_words - 1;
            word_index++;
          end else begin
            in_last = 1'b0;
          end
          if (kind == 1) begin
            wait (!busy);
            @(negedge clk);
            credits = 0;
            row_words = 0;
            word_index = 0;
            level_start_cycle = cycle;
          end
          in_valid = 1'b1;
          in_kind  = 2'(kind);
          in_data  = data;
          @(negedge clk);
          in_valid = 1'b0;
          in_data  = 'x;
        end
        1: begin
          int address;
          logic [31:0] data;
          void'($fscanf(file, "%h %h", address, data));
          wait (!busy);
          @(negedge clk);
          cfg_valid = 1'b1;
          cfg_addr  = 8'(address);
          cfg_data  = data;
          @(negedge clk);
          cfg_valid = 1'b0;
        end
        3: begin
          logic [63:0] record;
          void'($fscanf(file, "%h", record));
          expected.push_back(record);
        end
        4: begin
          int unused;
          void'($fscanf(file, "%h", unused));
          wait (ends_seen != 0);
          ends_seen--;
          while (expected.size() != 0 || received.size() != 0) begin
            logic [63:0] want;
            logic [63:0] got;
            want = (expected.size() != 0) ? expected.pop_front() : 64'hx;
            got  = (received.size() != 0) ? received.pop_front() : 64'hx;
            if (got !== want) begin
              $display("ERROR: record %h, expected %h", got, want);
              errors++;
            end
          end
          repeat (2) @(negedge clk);
          if (busy) begin
            $display("ERROR: busy after the end-of-level record");
            errors++;
          end
          $display("pde_slice_tb: level ended after %0d cycles, %0d records so far, %0d credits left over",
                   cycle - level_start_cycle, records_seen, credits);
        end
        6: begin
          int count;
          void'($fscanf(file, "%h", count));
          credits   = count;
          row_words = count / 6;
        end
        default: begin
          $display("ERROR: unknown line %0d in %s", op, path);
          errors++;
        end
      endcase
    end
    $fclose(file);
    $display("pde_slice_tb: clock gated off for %0d of %0d cycles", gated_cycles, cycle);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
