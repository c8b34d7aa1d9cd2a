// Detection merger testbench

`timescale 1ns / 1ps

module det_merge_tb;

  localparam int LEVELS = 6;

  logic         clk = 1'b0;
  logic         port_rst_n = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   slice_valid = 8'd0;
  logic [431:0] slice_fields = '0;
  logic [7:0]   slice_ready;
  logic [63:0]  stripe_words = '0;
  logic [4:0]   level_number = 5'd0;
  logic         level_final = 1'b0;
  logic [63:0]  det_tdata;
  logic         det_tlast;
  logic         det_tvalid;
  logic         det_tready = 1'b0;
  logic         level_done;
  logic         detection_sent;

  det_merge u_det_merge (
    .clk            (clk),
    .port_rst_n     (port_rst_n),
    .rst_n          (rst_n),
    .slice_valid    (slice_valid),
    .slice_fields   (slice_fields),
    .slice_ready    (slice_ready),
    .stripe_words   (stripe_words),
    .level_number   (level_number),
    .level_final    (level_final),
    .det_tdata      (det_tdata),
    .det_tlast      (det_tlast),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .level_done     (level_done),
    .detection_sent (detection_sent)
  );

  always #0.5 clk = !clk;

  int          errors;
  int unsigned cycle;
  logic [63:0] pending [8][$];
  logic [63:0] expected [8][$];
  int          records_out;
  int          ends_out;
  int          sent_pulses;
  int          done_pulses;
  bit          level_running;
  bit          ready_random;
  int          ready_low_until;
  bit          offer_all;
  bit          check_turns;
  int          last_slice;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // Keep the fields that the top takes from a slice record: kind[1:0], level, x[7:2], y[10:2], score
  function automatic logic [53:0] record_fields(input logic [63:0] record);
    return {record[62:56], record[51:46], record[42:34], record[31:0]};
  endfunction

  // Drive each slice's records with random gaps, or with none while offer_all is set, holding each
  // one until it is taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < 8; k++) begin
      bit offered;
      offered = slice_valid[k];
      if (slice_valid[k] && slice_ready[k]) begin
        void'(pending[k].pop_front());
        offered = 1'b0;
      end
      if (!offered) begin
        if (pending[k].size() != 0 && (offer_all || $urandom_range(3) != 0)) begin
          slice_valid[k]         <= 1'b1;
          slice_fields[54*k +: 54] <= record_fields(pending[k][0]);
        end else begin
          slice_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Hold det_tready low for long stretches, then toggle it at random
  always @(posedge clk) begin
    if (ready_random) begin
      if (cycle < ready_low_until) begin
        det_tready <= 1'b0;
      end else begin
        det_tready <= $urandom_range(4) != 0;
      end
    end
  end

  // Check records as they leave
  always @(posedge clk) begin
    if (det_tvalid && det_tready) begin
      logic [2:0] kind;
      kind = det_tdata[63:61];
      if (kind == 3'd1) begin
        int k;
        k = int'(det_tdata[31:24]);
        if (k > 7 || expected[k].size() == 0) begin
          fail($sformatf("unexpected detection %h", det_tdata));
        end else begin
          if (det_tdata != expected[k][0]) begin
            fail($sformatf("slice %0d record %h, expected %h", k, det_tdata, expected[k][0]));
          end
          void'(expected[k].pop_front());
        end
        if (det_tlast) begin
          fail("det_tlast on a detection");
        end
        if (check_turns && k != (last_slice + 1) % 8) begin
          fail($sformatf("detection of slice %0d out of turn after slice %0d", k, last_slice));
        end
        last_slice = k;
        records_out++;
      end else if (kind == 3'd2) begin
        for (int k = 0; k < 8; k++) begin
          if (expected[k].size() != 0) begin
            fail($sformatf("end of level before %0d records of slice %0d", expected[k].size(), k));
          end
        end
        if (det_tdata != {3'd2, level_number, 56'd0}) begin
          fail($sformatf("end record %h", det_tdata));
        end
        if (det_tlast != level_final) begin
          fail("det_tlast wrong on the end record");
        end
        ends_out++;
      end else begin
        fail($sformatf("record of kind %0d", kind));
      end
    end
    if (detection_sent) begin
      sent_pulses++;
    end
    if (level_done) begin
      done_pulses++;
    end
  end

  // Queue one level of records for every slice
  // Slices get per_slice times 0, 1 or 2 records each, or per_slice each with every_slice set
  task automatic start_level(input int level, input int per_slice, input bit final_level, input bit every_slice = 1'b0);
    level_number = 5'(level);
    level_final  = final_level;
    for (int k = 0; k < 8; k++) begin
      stripe_words[8*k +: 8] = 8'(k * (1 + level % 30));
      for (int n = 0; n < (every_slice ? per_slice : per_slice * (k % 3)); n++) begin
        logic [11:0] x;
        logic [63:0] record;
        x      = 12'(4 * $urandom_range(59));
        record = {3'd1, 5'(level), x, 12'(4 * n), 8'(k), 24'(n)};
        pending[k].push_back(record);
        record[55:44] = x + {1'b0, stripe_words[8*k +: 8], 3'd0};
        expected[k].push_back(record);
      end
      pending[k].push_back({3'd2, 5'(level), 56'd0});
    end
  endtask

  task automatic run_level(input int level, input int per_slice, input bit final_level, input int low_cycles,
                           input bit every_slice = 1'b0);
    int ends_before;
    int records_before;
    int wanted;
    int waited;
    ends_before     = ends_out;
    records_before  = records_out;
    ready_low_until = cycle + low_cycles;
    wanted          = 0;
    for (int k = 0; k < 8; k++) begin
      wanted += every_slice ? per_slice : per_slice * (k % 3);
    end
    start_level(level, per_slice, final_level, every_slice);
    $display("det_merge_tb: level %0d, %0d detections, det_tready low for %0d cycles", level, wanted, low_cycles);
    waited = 0;
    while (ends_out == ends_before && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (ends_out == ends_before) begin
      fail($sformatf("level %0d never ended", level));
    end
    if (records_out - records_before != wanted) begin
      fail($sformatf("level %0d gave %0d detections, expected %0d", level, records_out - records_before, wanted));
    end
    repeat (3) @(posedge clk);
    if (done_pulses != ends_out) begin
      fail($sformatf("%0d level_done pulses for %0d end records", done_pulses, ends_out));
    end
  endtask

  initial begin
    $display("det_merge_tb: reset");
    repeat (5) @(posedge clk);
    port_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    ready_random = 1'b1;

    // Levels with and without detections, det_tready low for long stretches
    run_level(0, 20, 1'b0, 2000);
    run_level(1, 0, 1'b0, 300);
    run_level(2, 60, 1'b0, 0);
    run_level(3, 5, 1'b0, 5000);
    run_level(4, 1, 1'b1, 50);

    // Core reset with records waiting, then a clean level
    $display("det_merge_tb: reset with records held");
    ready_low_until = cycle + 1000000;
    start_level(5, 10, 1'b0);
    repeat (100) @(posedge clk);
    port_rst_n <= 1'b0;
    @(posedge clk);
    #0.1;
    if (det_tvalid) begin
      fail("det_tvalid high in the first cycle of the synchronised reset");
    end
    rst_n <= 1'b0;
    for (int k = 0; k < 8; k++) begin
      pending[k].delete();
      expected[k].delete();
    end
    slice_valid <= 8'd0;
    repeat (5) @(posedge clk);
    port_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    ends_out    = 0;
    done_pulses = 0;

    // Every slice offering at once from reset, taken in turn from slice 0
    $display("det_merge_tb: every slice in turn");
    offer_all   = 1'b1;
    check_turns = 1'b1;
    last_slice  = 7;
    run_level(6, 20, 1'b0, 400, 1'b1);
    offer_all   = 1'b0;
    check_turns = 1'b0;
    run_level(7, 30, 1'b1, 1500);

    // Each record went out once and was counted once
    repeat (5) @(posedge clk);
    if (sent_pulses != records_out) begin
      fail($sformatf("%0d detection_sent pulses for %0d detections", sent_pulses, records_out));
    end
    $display("det_merge_tb: %0d detections, %0d end records, %0d errors", records_out, ends_out, errors);
    $finish(0);
  end

  // Give the verdict last
  final begin
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
