// Slice testbench against the reference model

module pde_slice_tb;

  // Slices of the planned width and of both ends of the accepted range, on one input stream
  localparam int SLICES = 3;
  localparam int LANE_COUNTS [SLICES] = '{16, 12, 24};

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = !clk;

  logic              in_valid;
  logic [1:0]        in_kind;
  logic [63:0]       in_data;
  logic              in_last;
  logic              cfg_valid;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_data;
  logic              det_ready;
  logic [SLICES-1:0] in_credit;
  logic [SLICES-1:0] det_valid;
  logic [63:0]       det_data [SLICES];
  logic [SLICES-1:0] busy;
  logic [SLICES-1:0] slice_clk;
  logic [3:0]        scan_out [SLICES];

  int          errors = 0;
  int          cycle = 0;
  int          random_state = 9;
  int          credits [SLICES];
  int          row_words = 0;
  int          gated_cycles = 0;
  logic [63:0] expected [$];
  logic [65:0] received [$];
  int          ends_seen [SLICES];
  int          records_seen [SLICES];

  // Time the blocks of each slice, and apart those with all 75 window positions
  bit measuring = 1'b0;
  int measure_start;
  int blocks_taken [SLICES];
  int previous_take [SLICES];
  bit previous_interior [SLICES];
  int interior_cycles [SLICES];
  int interior_blocks [SLICES];

  for (genvar index = 0; index < SLICES; index++) begin : g_slice
    logic gate_enable;

    // Gate the slice clock as the top does: open for a word or write, while busy and in reset
    assign gate_enable = busy[index] | in_valid | cfg_valid | !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (1'b0),
      .gated_clk   (slice_clk[index])
    );

    pde_slice #(.LANES(LANE_COUNTS[index])) dut (
      .core_clk  (slice_clk[index]),
      .rst_n     (rst_n),
      .in_valid  (in_valid),
      .in_kind   (in_kind),
      .in_data   (in_data),
      .in_last   (in_last),
      .in_credit (in_credit[index]),
      .cfg_valid (cfg_valid),
      .cfg_addr  (cfg_addr),
      .cfg_data  (cfg_data),
      .det_valid (det_valid[index]),
      .det_data  (det_data[index]),
      .det_ready (det_ready),
      .busy      (busy[index]),
      .scan_en   (1'b0),
      .scan_in   (4'd0),
      .scan_out  (scan_out[index])
    );

    // Count the credits that the slice returns
    always @(posedge slice_clk[index]) begin
      if (rst_n && in_credit[index])
        credits[index]++;
    end

    // Collect records, compared with the model's at each level end
    always @(posedge slice_clk[index]) begin
      if (rst_n && det_valid[index] && det_ready) begin
        received.push_back({2'(index), det_data[index]});
        if (det_data[index][63:61] == 3'd2)
          ends_seen[index]++;
        records_seen[index]++;
      end
    end

    always @(posedge clk) begin
      if (measuring && dut.u_slice_ctrl.block_take) begin
        if (previous_interior[index]) begin
          interior_cycles[index] += cycle - previous_take[index];
          interior_blocks[index]++;
        end
        blocks_taken[index]++;
        previous_take[index]     = cycle;
        previous_interior[index] = dut.block_row >= 9'd14 && dut.block_row < dut.window_rows &&
                                   dut.block_column >= 7'd4 && dut.block_column < {1'b0, dut.window_columns};
      end
    end
  end

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  function automatic int fewest_credits();
    int fewest;
    fewest = credits[0];
    for (int index = 1; index < SLICES; index++) begin
      if (credits[index] < fewest)
        fewest = credits[index];
    end
    return fewest;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!g_slice[0].gate_enable)
      gated_cycles++;
  end

  // Take records with back-pressure
  always @(negedge clk) begin
    det_ready = next_random(4) != 0;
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
    $display("pde_slice_tb: whole slices of 16, 12 and 24 lanes against the model, case %s", path);
    for (int index = 0; index < SLICES; index++) begin
      credits[index] = 0;
      ends_seen[index] = 0;
      records_seen[index] = 0;
    end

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
            while (fewest_credits() == 0 || next_random(16) == 0) begin
              @(negedge clk);
            end
            for (int index = 0; index < SLICES; index++) begin
              credits[index]--;
            end
            in_last = row_words != 0 && (word_index % row_words) == row_words - 1;
            word_index++;
          end else begin
            in_last = 1'b0;
          end
          if (kind == 1) begin
            wait (busy == '0);
            @(negedge clk);
            for (int index = 0; index < SLICES; index++) begin
              credits[index] = 0;
            end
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
          wait (busy == '0);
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
          for (int index = 0; index < SLICES; index++) begin
            logic [63:0] model_records [$];
            logic [63:0] slice_records [$];
            logic [65:0] others [$];
            slice_records.delete();
            others.delete();
            while (ends_seen[index] == 0) begin
              @(negedge clk);
            end
            ends_seen[index]--;

            // Take this slice's records up to its end-of-level record
            while (received.size() != 0) begin
              logic [65:0] entry;
              entry = received.pop_front();
              if (entry[65:64] == 2'(index) && (slice_records.size() == 0 ||
                                                slice_records[$][63:61] != 3'd2))
                slice_records.push_back(entry[63:0]);
              else
                others.push_back(entry);
            end
            received = others;

            model_records = expected;
            while (model_records.size() != 0 || slice_records.size() != 0) begin
              logic [63:0] want;
              logic [63:0] got;
              want = (model_records.size() != 0) ? model_records.pop_front() : '1;
              got  = (slice_records.size() != 0) ? slice_records.pop_front() : '1;
              if (got != want) begin
                $display("ERROR: LANES=%0d record %h, expected %h", LANE_COUNTS[index], got, want);
                errors++;
              end
            end
          end
          expected.delete();
          repeat (2) @(negedge clk);
          if (busy != '0) begin
            $display("ERROR: busy after the end-of-level record");
            errors++;
          end
          $display("pde_slice_tb: level ended after %0d cycles, %0d records so far, %0d credits left over",
                   cycle - level_start_cycle, records_seen[0], credits[0]);
        end
        5: begin
          int start;
          void'($fscanf(file, "%h", start));
          if (start != 0) begin
            measuring     = 1'b1;
            measure_start = cycle;
            for (int index = 0; index < SLICES; index++) begin
              blocks_taken[index]      = 0;
              previous_interior[index] = 1'b0;
              interior_cycles[index]   = 0;
              interior_blocks[index]   = 0;
            end
          end else begin
            measuring = 1'b0;
            for (int index = 0; index < SLICES; index++) begin
              $display("FIGURE LANES=%0d interior_block_cycles %0.1f over %0d blocks with 75 window positions",
                       LANE_COUNTS[index], real'(interior_cycles[index]) / real'(interior_blocks[index]),
                       interior_blocks[index]);
            end
            $display("FIGURE block_cycles %0.1f over %0d blocks of the level, all three slices together",
                     real'(cycle - measure_start) / real'(blocks_taken[0]), blocks_taken[0]);
          end
        end
        6: begin
          int count;
          void'($fscanf(file, "%h", count));
          for (int index = 0; index < SLICES; index++) begin
            credits[index] = count;
          end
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
