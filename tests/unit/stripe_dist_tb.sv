// Stripe distributor testbench over the whole pyramid

`timescale 1ns / 1ps

module stripe_dist_tb;

  localparam int LEVELS = 25;

  typedef struct {
    logic [1:0]  kind;
    logic [63:0] data;
    logic        last;
  } word_t;

  logic        clk = 1'b0;
  logic        port_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] pix_tdata = '0;
  logic [1:0]  pix_tuser = '0;
  logic        pix_tlast = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        beat_valid;
  logic [1:0]  beat_kind;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_ready;
  logic        header_leaves;
  logic        load_open;
  logic        framing_error;
  logic [7:0]  slice_idle;
  logic [7:0]  in_credit = 8'd0;
  logic        level_done = 1'b0;
  logic [4:0]  level_number;
  logic        level_final;
  logic [63:0] stripe_words;
  logic        commit_pending = 1'b0;
  logic        commit_take;
  logic [3:0]  threshold_index;
  logic [31:0] threshold_value;
  logic [7:0]  send_now;
  logic [7:0]  send_dist;
  logic [7:0]  send_mid;
  logic [7:0]       in_valid;
  logic [1:0][1:0]  in_kind;
  logic [1:0][63:0] in_data;
  logic [7:0]       in_last;
  logic [1:0]       cfg_valid;
  logic [1:0][7:0]  cfg_addr;
  logic [1:0][31:0] cfg_data;
  logic [7:0]  busy = 8'd0;
  logic [7:0]  busy_q;

  pix_in u_pix_in (
    .clk             (clk),
    .port_rst_n      (port_rst_n),
    .rst_n           (rst_n),
    .pix_tdata       (pix_tdata),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (pix_tready),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .header_leaves   (header_leaves),
    .load_open       (load_open),
    .framing_error   (framing_error)
  );

  stripe_dist u_stripe_dist (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .port_ready      (pix_tready),
    .beat_ready      (beat_ready),
    .header_leaves   (header_leaves),
    .load_open       (load_open),
    .slice_idle      (slice_idle),
    .in_credit       (in_credit),
    .level_done      (level_done),
    .level_number    (level_number),
    .level_final     (level_final),
    .stripe_words    (stripe_words),
    .commit_pending  (commit_pending),
    .commit_take     (commit_take),
    .threshold_index (threshold_index),
    .threshold_value (threshold_value),
    .send_now        (send_now),
    .send_dist       (send_dist),
    .send_mid        (send_mid),
    .in_valid        (in_valid),
    .in_kind         (in_kind),
    .in_data         (in_data),
    .in_last         (in_last),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  stripe_dist u_shadow (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid ^ shake_queue),
    .beat_kind       (beat_kind ^ {2{shake_queue}}),
    .beat_data       (beat_data ^ {64{shake_queue}}),
    .beat_last       (beat_last ^ shake_queue),
    .port_ready      (pix_tready),
    .beat_ready      (shadow_ready),
    .header_leaves   (shadow_leaves),
    .load_open       (shadow_open),
    .slice_idle      (slice_idle),
    .in_credit       (in_credit),
    .level_done      (level_done),
    .level_number    (),
    .level_final     (),
    .stripe_words    (),
    .commit_pending  (commit_pending),
    .commit_take     (),
    .threshold_index (),
    .threshold_value (threshold_value),
    .send_now        (),
    .send_dist       (),
    .send_mid        (),
    .in_valid        (),
    .in_kind         (),
    .in_data         (),
    .in_last         (),
    .cfg_valid       (),
    .cfg_addr        (),
    .cfg_data        ()
  );

  slice_clock u_slice_clock (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .send_now   (send_now),
    .send_dist  (send_dist),
    .send_mid   (send_mid),
    .busy       (busy),
    .busy_q     (busy_q),
    .slice_idle (slice_idle),
    .slice_clk  ()
  );

  always #0.5 clk = !clk;

  assign threshold_value = 32'hC0DE0000 | 32'(threshold_index);

  int          errors;
  int unsigned cycle;
  word_t       stream [$];
  word_t       expected [8][$];
  int          widths [LEVELS];
  int          edge_widths [8] = '{8, 9, 100, 1000, 1000, 1913, 1920, 339};
  int          edge_heights [8] = '{1, 64, 70, 63, 64, 65, 64, 64};
  int          heights [LEVELS];

  // Slice models
  int          row_words [8];
  int          slots [8];
  int          held [8];
  int          words_left [8];
  bit          active [8];
  bit          slow [8];
  int          end_wait [8];
  int unsigned release_at [8][$];
  int          ended;
  int          done_wait = -1;
  int          cfg_writes;
  int          commits;
  int          words_total;
  int          headers_total;

  // Handshake checks
  int unsigned header_taken_at [$];
  int          behind_header;
  int          full_arrivals;
  int          full_cycles;
  int          shakes;
  int          moved_at_port;
  int          moved_at_queue;
  bit          shake_queue;
  logic        shadow_ready;
  logic        shadow_leaves;
  logic        shadow_open;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // Stripe of slice k, written from the stripe rule
  function automatic void stripe(input int width, input int height, input int k,
                                 output bit owns, output int first, output int stop);
    int size;
    size  = 8 * ((width + 63) / 64);
    owns  = k * size + 24 <= width && height >= 64;
    first = k * size / 8;
    stop  = (k * size + size + 24) / 8;
    if (stop > (width + 7) / 8) begin
      stop = (width + 7) / 8;
    end
  endfunction

  // Build a level and what each slice must receive from it
  task automatic add_level(input int level, input int width, input int height, input bit first_level,
                           input bit last_level);
    logic [63:0] header;
    int          beats;
    beats  = (width + 7) / 8;
    header = {22'd0, last_level, first_level, 3'd0, 5'(level), 5'd0, 11'(height), 5'd0, 11'(width)};
    stream.push_back('{kind: 2'd1, data: header, last: 1'b0});
    for (int k = 0; k < 8; k++) begin
      bit owns;
      int first;
      int stop;
      int size;
      stripe(width, height, k, owns, first, stop);
      size = 8 * ((width + 63) / 64);
      expected[k].push_back('{kind: 2'd1, last: 1'b0,
                              data: {2'd0, 11'(k * size), 9'(size), header[41:0]}});
    end
    for (int y = 0; y < height; y++) begin
      for (int n = 0; n < beats; n++) begin
        logic [63:0] data;
        data = {8'hE0, 8'(level), 16'(y), 16'(n), 16'(y * 3 + n)};
        stream.push_back('{kind: 2'd0, data: data, last: n == beats - 1});
        for (int k = 0; k < 8; k++) begin
          bit owns;
          int first;
          int stop;
          stripe(width, height, k, owns, first, stop);
          if (owns && n >= first && n < stop) begin
            expected[k].push_back('{kind: 2'd0, data: data, last: n == stop - 1});
          end
        end
      end
    end
  endtask

  // Build a weight load, which every slice receives
  task automatic add_load(input int target, input int length);
    logic [63:0] header;
    header = {16'd0, 16'(length), 4'd0, 12'd100, 14'd0, 2'(target)};
    stream.push_back('{kind: 2'd2, data: header, last: 1'b0});
    for (int k = 0; k < 8; k++) begin
      expected[k].push_back('{kind: 2'd2, data: header, last: 1'b0});
    end
    for (int n = 0; n < length; n++) begin
      logic [63:0] data;
      data = {32'hDA7A0000, 32'(n)};
      stream.push_back('{kind: 2'd3, data: data, last: n == length - 1});
      for (int k = 0; k < 8; k++) begin
        expected[k].push_back('{kind: 2'd3, data: data, last: n == length - 1});
      end
    end
  endtask

  // Feed the stream with occasional gaps
  always @(posedge clk) begin
    bit offered;
    offered = pix_tvalid;
    if (pix_tvalid && pix_tready) begin
      void'(stream.pop_front());
      offered = 1'b0;
    end
    if (!offered) begin
      if (stream.size() != 0 && rst_n && $urandom_range(15) != 0) begin
        pix_tvalid <= 1'b1;
        pix_tuser  <= stream[0].kind;
        pix_tdata  <= stream[0].data;
        pix_tlast  <= stream[0].last;
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  // Check that no beat follows a header into the distributor
  // The port takes the beat after a header no earlier than the edge after the header leaves for the
  // last slice, or the beat would wait in the distributor and miss the five-cycle path.
  always @(posedge clk) begin
    if (u_stripe_dist.dist_valid[7] && u_stripe_dist.dist_kind[1] != u_stripe_dist.dist_kind[0] &&
        header_taken_at.size() != 0) begin
      void'(header_taken_at.pop_front());
    end
    if (pix_tvalid && pix_tready) begin
      if (header_taken_at.size() != 0) begin
        behind_header++;
        fail($sformatf("beat taken at the port while the header taken at cycle %0d waits", header_taken_at[0]));
      end
      if (pix_tuser == 2'd1 || pix_tuser == 2'd2) begin
        header_taken_at.push_back(cycle);
      end
    end
  end

  // Check that the queue's registered ready never lets a beat reach a full queue
  // Slices return credits late in the pyramid's smallest levels, so the queue does fill there.
  always @(posedge clk) begin
    if (rst_n && u_stripe_dist.queue_count == 2'd3) begin
      full_cycles++;
      if (u_stripe_dist.beat_valid) begin
        full_arrivals++;
        fail("beat reached the distributor with its queue full");
      end
    end
  end

  // Shake the port pins, then the beat inputs of a second distributor, in the middle of a cycle
  // Every handshake signal between the units and at the port comes from a register, so none may move.
  // The second distributor sees the same beats at every edge, so its registers follow the first's.
  always @(negedge clk) begin
    logic [68:0] pins;
    logic [69:0] port_side;
    if (rst_n && $urandom_range(7) == 0) begin
      shakes++;
      pins      = {pix_tvalid, pix_tuser, pix_tlast, pix_tdata};
      port_side = {pix_tready, beat_valid, beat_kind, beat_data, beat_last};
      #0.05;
      {pix_tvalid, pix_tuser, pix_tlast, pix_tdata} = ~pins;
      #0.05;
      if ({pix_tready, beat_valid, beat_kind, beat_data, beat_last} != port_side) begin
        moved_at_port++;
        fail("pix_in's ready or beat moved with the port pins inside a cycle");
      end
      {pix_tvalid, pix_tuser, pix_tlast, pix_tdata} = pins;
      shake_queue = 1'b1;
      #0.05;
      if ({shadow_ready, shadow_leaves, shadow_open} != {beat_ready, header_leaves, load_open}) begin
        moved_at_queue++;
        fail("the distributor's ready or header release moved with its beat inputs inside a cycle");
      end
      shake_queue = 1'b0;
    end
  end

  // Slices: check every word, return credits in fill order, end each level
  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_credit <= 8'd0;
    for (int k = 0; k < 8; k++) begin
      // Each slice reads the copy of the mid-strip register in its half of the strip
      int h;
      h = (k % 4) / 2;
      if (in_valid[k]) begin
        if (expected[k].size() == 0) begin
          fail($sformatf("slice %0d got an extra word %h", k, in_data[h]));
        end else begin
          word_t want;
          want = expected[k].pop_front();
          if (in_kind[h] != want.kind || in_data[h] != want.data || in_last[k] != want.last) begin
            fail($sformatf("slice %0d got kind %0d data %h last %0d, expected kind %0d data %h last %0d",
                           k, in_kind[h], in_data[h], in_last[k], want.kind, want.data, want.last));
          end
        end
        if (in_kind[h] == 2'd1) begin
          bit owns;
          int first;
          int stop;
          headers_total++;
          if (busy[k]) begin
            fail($sformatf("slice %0d got a header while busy", k));
          end
          stripe(int'(in_data[h][10:0]), int'(in_data[h][26:16]), k, owns, first, stop);
          row_words[k]  = owns ? stop - first : 0;
          words_left[k] = owns ? row_words[k] * int'(in_data[h][26:16]) : 0;
          slots[k]      = 6 * row_words[k];
          held[k]       = 0;
          active[k]     = 1'b1;
          end_wait[k]   = 4 + k;
          slow[k]       = in_data[h][36:32] >= 5'd18;
        end else if (in_kind[h] == 2'd0) begin
          words_total++;
          held[k]++;
          words_left[k]--;
          if (held[k] > slots[k]) begin
            fail($sformatf("slice %0d line buffer overrun", k));
          end
          release_at[k].push_back(cycle + 3 + $urandom_range(k * 3) + (slow[k] ? $urandom_range(400) : 0));
        end
      end
      if (cfg_valid[h]) begin
        cfg_writes++;
        if (active[k] || release_at[k].size() != 0) begin
          fail($sformatf("slice %0d got a threshold write while busy", k));
        end
        if (cfg_data[h] != (32'hC0DE0000 | 32'(cfg_addr[h]))) begin
          fail($sformatf("threshold write %h to %h", cfg_data[h], cfg_addr[h]));
        end
      end
      if (release_at[k].size() != 0 && release_at[k][0] <= cycle) begin
        void'(release_at[k].pop_front());
        held[k]--;
        in_credit[k] <= 1'b1;
      end
      if (active[k] && words_left[k] == 0 && release_at[k].size() == 0) begin
        if (end_wait[k] == 0) begin
          active[k] = 1'b0;
          ended++;
        end else begin
          end_wait[k]--;
        end
      end
      busy[k] <= in_valid[k] || cfg_valid[h] || active[k] || release_at[k].size() != 0;
    end

    // The merger reports the level once every slice has ended it
    level_done <= 1'b0;
    if (ended == 8) begin
      ended     = 0;
      done_wait = 30;
    end
    if (done_wait == 0) begin
      level_done <= 1'b1;
    end
    if (done_wait >= 0) begin
      done_wait--;
    end
    if (commit_take) begin
      commits++;
      commit_pending <= 1'b0;
    end
  end

  initial begin
    int levels_start;

    for (int l = 0; l < LEVELS; l++) begin
      widths[l]  = int'($floor(1920.0 * (2.0 ** (-l / 6.0)) + 0.5));
      heights[l] = int'($floor(1080.0 * (2.0 ** (-l / 6.0)) + 0.5));
    end

    $display("stripe_dist_tb: reset");
    repeat (4) @(posedge clk);
    port_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    // A weight load, then a pyramid after a COMMIT, with a load between two levels
    add_load(1, 40);
    for (int l = 0; l < LEVELS; l++) begin
      add_level(l, widths[l], heights[l], l == 0, l == LEVELS - 1);
      if (l == 20) begin
        add_load(0, 300);
      end
    end

    // A frame of edge cases: the narrowest level, widths off the word grid, heights around 64
    foreach (edge_widths[i]) begin
      add_level(i, edge_widths[i], edge_heights[i], i == 0, i == $size(edge_widths) - 1);
    end
    commit_pending <= 1'b1;
    $display("stripe_dist_tb: %0d beats, %0d levels from %0dx%0d to %0dx%0d", stream.size(), LEVELS,
             widths[0], heights[0], widths[LEVELS - 1], heights[LEVELS - 1]);
    levels_start = cycle;
    while ((stream.size() != 0 || headers_total < 8 * (LEVELS + $size(edge_widths)) || ended != 0 || done_wait >= 0) &&
           cycle < levels_start + 3000000) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);

    for (int k = 0; k < 8; k++) begin
      if (expected[k].size() != 0) begin
        fail($sformatf("slice %0d is missing %0d words", k, expected[k].size()));
      end
    end
    if (commits != 1 || cfg_writes != 8 * 16) begin
      fail($sformatf("%0d commits and %0d threshold writes", commits, cfg_writes));
    end
    $display("stripe_dist_tb: %0d pixel words delivered, %0d headers, %0d cycles", words_total, headers_total,
             cycle - levels_start);
    $display("stripe_dist_tb: %0d beats behind a header, %0d at a full queue, %0d of %0d shakes moved the port side, %0d the queue side",
             behind_header, full_arrivals, moved_at_port, shakes, moved_at_queue);
    $display("stripe_dist_tb: queue full in %0d cycles", full_cycles);
    if (shakes == 0 || full_cycles == 0) begin
      fail("the handshake checks never met a shake or a full queue");
    end
    $display("stripe_dist_tb: %0d errors", errors);
    $finish(0);
  end

  final begin
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
