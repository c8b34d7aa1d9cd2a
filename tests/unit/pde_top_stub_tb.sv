// Top-level testbench with the slice stand-in

`timescale 1ns / 1ps

module pde_top_stub_tb;

  import stub_pkg::*;

  localparam logic [7:0] NODE = 8'h21;

  typedef logic [7:0] packet_t [$];

  typedef struct {
    logic [1:0]  kind;
    logic [63:0] data;
    logic        last;
  } beat_t;

  typedef struct {
    int width;
    int height;
    int level;
    bit first;
    bit last;
  } level_t;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] pix_tdata = '0;
  logic [1:0]  pix_tuser = '0;
  logic        pix_tlast = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [63:0] det_tdata;
  logic        det_tlast;
  logic        det_tvalid;
  logic        det_tready = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [15:0] scan_out;

  pde_top u_pde_top (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_tdata      (pix_tdata),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .det_tdata      (det_tdata),
    .det_tlast      (det_tlast),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #0.4705 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;

  int          errors;
  beat_t       stream [$];
  int unsigned accepted_at [logic [63:0]];
  int          latency_count [int];
  bit          check_latency;
  logic [63:0] records_expected [8][$];
  int          ends_expected;
  int          ends_seen;
  int          detections_seen;
  int unsigned last_end_at;
  logic [4:0]  end_levels [$];
  bit          end_finals [$];
  bit          ready_hold;
  int          ready_low_until;
  int          handshakes_in_reset;
  bit          reset_window;
  int          ring_cycle;
  logic [9:0]  schedule [int];
  packet_t     seen [$];
  packet_t     current;
  int          gated_edges [8];
  int          detections_before_reset;

  function automatic void error(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // Core cycle count, taken by the stand-in slices between edges
  always @(negedge core_clk) begin
    cycle++;
  end

  // Feed the stream, remembering when each pixel beat was taken
  always @(posedge core_clk) begin
    bit offered;
    offered = pix_tvalid;
    if (pix_tvalid && pix_tready) begin
      if (reset_window) begin
        handshakes_in_reset++;
      end
      if (pix_tuser == 2'd0) begin
        accepted_at[pix_tdata] = cycle;
      end
      void'(stream.pop_front());
      offered = 1'b0;
    end
    if (!offered) begin
      if (stream.size() != 0 && $urandom_range(31) != 0) begin
        pix_tvalid <= 1'b1;
        pix_tuser  <= stream[0].kind;
        pix_tdata  <= stream[0].data;
        pix_tlast  <= stream[0].last;
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  // Take detections, holding det_tready low when asked
  always @(posedge core_clk) begin
    if (det_tvalid && det_tready) begin
      if (reset_window) begin
        handshakes_in_reset++;
      end
      if (det_tdata[63:61] == 3'd1) begin
        int k;
        k = int'(det_tdata[31:0]) / 100000;
        detections_seen++;
        if (k > 7 || records_expected[k].size() == 0 || records_expected[k][0] != det_tdata) begin
          error($sformatf("unexpected detection %h", det_tdata));
        end else begin
          void'(records_expected[k].pop_front());
        end
      end else begin
        ends_seen++;
        last_end_at = cycle;
        for (int k = 0; k < 8; k++) begin
          if (records_expected[k].size() != 0 && records_expected[k][0][60:56] == det_tdata[60:56]) begin
            error($sformatf("end of level %0d before a detection of slice %0d", det_tdata[60:56], k));
          end
        end
        if (end_levels.size() == 0) begin
          error("unexpected end record");
        end else begin
          if (det_tdata != {3'd2, end_levels[0], 56'd0} || det_tlast != end_finals[0]) begin
            error($sformatf("end record %h last %0d", det_tdata, det_tlast));
          end
          void'(end_levels.pop_front());
          void'(end_finals.pop_front());
        end
      end
    end
    if (ready_hold || cycle < ready_low_until) begin
      det_tready <= 1'b0;
    end else begin
      det_tready <= $urandom_range(3) != 0;
    end
  end

  // Count gated clock edges of each slice
  for (genvar k = 0; k < 8; k++) begin : g_edges
    always @(posedge u_pde_top.slice_clk[k]) begin
      gated_edges[k]++;
    end
  end

  // Ring driver and monitor
  always @(negedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (schedule.exists(ring_cycle + 1)) begin
      {ring_in_valid, ring_in_sop, ring_in_data} <= schedule[ring_cycle + 1];
      schedule.delete(ring_cycle + 1);
    end else begin
      {ring_in_valid, ring_in_sop, ring_in_data} <= 10'd0;
    end
    if (ring_out_valid && ring_out_sop) begin
      if (current.size() != 0) begin
        seen.push_back(current);
      end
      current = {};
      current.push_back(ring_out_data);
    end else if (ring_out_valid) begin
      current.push_back(ring_out_data);
    end else if (current.size() != 0) begin
      seen.push_back(current);
      current = {};
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    packet_t packet;
    int      waited;
    if (write) begin
      packet = '{NODE, 8'h01, addr, data[7:0], data[15:8], data[23:16], data[31:24]};
    end else begin
      packet = '{NODE, 8'h02, addr};
    end
    seen.delete();
    foreach (packet[i]) begin
      schedule[ring_cycle + 2 + i] = {1'b1, i == 0, packet[i]};
    end
    waited = 0;
    while (seen.size() == 0 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    status = 2'd3;
    value  = 32'd0;
    if (seen.size() == 0) begin
      error($sformatf("no ring answer for register %02h", addr));
    end else begin
      status = seen[0][3][1:0];
      value  = {seen[0][7], seen[0][6], seen[0][5], seen[0][4]};
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(1'b1, addr, data, status, value);
    if (status != 2'd0) begin
      error($sformatf("write of register %02h answered with status %0d", addr, status));
    end
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] want);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(1'b0, addr, 32'd0, status, value);
    if (status != 2'd0 || (value & mask) != want) begin
      error($sformatf("register %02h reads %h with status %0d, expected %h", addr, value, status, want));
    end
  endtask

  // Stripe of slice k
  function automatic void stripe(input int width, input int height, input int k, output bit owns,
                                 output int first, output int stop, output int size);
    size  = 8 * ((width + 63) / 64);
    owns  = k * size + 24 <= width && height >= 64;
    first = k * size / 8;
    stop  = (k * size + size + 24) / 8;
    if (stop > (width + 7) / 8) begin
      stop = (width + 7) / 8;
    end
  endfunction

  // Queue a level and the records that the stand-in slices will report for it
  task automatic add_level(input level_t spec);
    int beats;
    beats = (spec.width + 7) / 8;
    stream.push_back('{kind: 2'd1, last: 1'b0,
                       data: {22'd0, spec.last, spec.first, 3'd0, 5'(spec.level), 5'd0, 11'(spec.height), 5'd0,
                              11'(spec.width)}});
    for (int y = 0; y < spec.height; y++) begin
      for (int n = 0; n < beats; n++) begin
        stream.push_back('{kind: 2'd0, last: n == beats - 1,
                           data: {8'hB0, 8'(spec.level), 16'(y), 16'(n), 16'($urandom)}});
      end
    end
    for (int k = 0; k < 8; k++) begin
      bit owns;
      int first;
      int stop;
      int size;
      stripe(spec.width, spec.height, k, owns, first, stop, size);
      if (owns) begin
        for (int row = record_every - 1; row < spec.height; row += record_every) begin
          records_expected[k].push_back({3'd1, 5'(spec.level), 12'((row * 4) % size + k * size), 12'(4 * row),
                                         32'(k * 100000 + row)});
        end
      end
    end
    end_levels.push_back(5'(spec.level));
    end_finals.push_back(spec.last);
    ends_expected++;
  endtask

  task automatic add_load(input int length);
    stream.push_back('{kind: 2'd2, last: 1'b0, data: {16'd0, 16'(length), 4'd0, 12'd0, 16'd1}});
    for (int n = 0; n < length; n++) begin
      stream.push_back('{kind: 2'd3, last: n == length - 1, data: {32'h10AD0000, 32'(n)}});
    end
  endtask

  task automatic wait_stream(input int limit);
    int waited;
    waited = 0;
    while ((stream.size() != 0 || ends_seen != ends_expected) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == limit) begin
      error($sformatf("stream stuck with %0d beats left, %0d of %0d levels ended", stream.size(), ends_seen,
                      ends_expected));
    end
  endtask

  // Check the latency of every pixel word from the port to the stand-in's write
  task automatic check_words();
    for (int k = 0; k < 8; k++) begin
      foreach (received[k][i]) begin
        if (received[k][i].kind == 2'd0 && check_latency) begin
          if (!accepted_at.exists(received[k][i].data)) begin
            error($sformatf("slice %0d wrote a word that was never taken", k));
          end else begin
            latency_count[received[k][i].at - accepted_at[received[k][i].data]]++;
          end
        end
      end
      received[k].delete();
    end
  endtask

  initial begin
    level_t      frame [$];
    logic [31:0] next_value;
    int          edges_before [8];

    #20;
    ring_rst_n = 1'b1;
    #5;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // Thresholds through the ring, taken at the next frame
    $display("pde_top_stub_tb: thresholds and COMMIT through the ring");
    for (int r = 0; r < 16; r++) begin
      write_reg(8'h10 + 8'(r), 32'h7000 + 32'(r));
    end
    write_reg(8'h02, 32'd1);
    expect_reg(8'h01, 32'h00000200, 32'h00000200);

    // One frame with fast credits: every word takes exactly the five-cycle path
    $display("pde_top_stub_tb: frame with fast credits");
    credit_delay  = 2;
    check_latency = 1'b1;
    add_load(20);
    frame = '{'{640, 72, 0, 1'b1, 1'b0}, '{339, 64, 6, 1'b0, 1'b0}, '{120, 68, 24, 1'b0, 1'b0},
              '{1920, 64, 3, 1'b0, 1'b1}};
    foreach (frame[i]) begin
      add_level(frame[i]);
    end
    wait_stream(400000);
    check_words();
    foreach (latency_count[l]) begin
      $display("pde_top_stub_tb: %0d words written %0d cycles after the port took them", latency_count[l], l);
      if (l != 4) begin
        error("a word took longer than the five-cycle path");
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 16; r++) begin
        if (thresholds[k][r] !== 32'h7000 + 32'(r)) begin
          error($sformatf("slice %0d threshold %0d is %h", k, r, thresholds[k][r]));
        end
      end
    end
    expect_reg(8'h20, 32'hFFFFFFFF, 32'h7000);
    expect_reg(8'h01, 32'h00000300, 32'h00000000);

    // Slow credits and det_tready low from the last level until long after the slices went idle
    $display("pde_top_stub_tb: frame with slow credits, det_tready held low");
    check_latency = 1'b0;
    credit_delay  = 300;
    frame = '{'{200, 64, 1, 1'b1, 1'b0}, '{1000, 66, 2, 1'b0, 1'b1}};
    add_level(frame[0]);
    wait_stream(400000);
    ready_hold   = 1'b1;
    record_every = 64;
    add_level(frame[1]);
    while (stream.size() != 0) begin
      @(posedge core_clk);
    end
    for (int waited = 0; waited < 100000 && u_pde_top.busy != 8'd0; waited++) begin
      @(posedge core_clk);
    end
    if (u_pde_top.busy != 8'd0) begin
      error("slices still busy with every record inside the merger");
    end
    repeat (2000) @(posedge core_clk);
    ready_hold = 1'b0;
    wait_stream(400000);
    check_words();
    record_every = 8;

    // Gates stay shut while the engine is idle
    repeat (50) @(posedge core_clk);
    edges_before = gated_edges;
    repeat (200) @(posedge core_clk);
    for (int k = 0; k < 8; k++) begin
      if (gated_edges[k] != edges_before[k]) begin
        error($sformatf("slice %0d clock ran while idle", k));
      end
    end

    // Framing: a pixel beat outside a level is dropped and flagged, CLEAR drops the flag
    $display("pde_top_stub_tb: framing");
    stream.push_back('{kind: 2'd0, last: 1'b0, data: 64'h1});
    stream.push_back('{kind: 2'd3, last: 1'b1, data: 64'h2});
    wait_stream(1000);
    expect_reg(8'h01, 32'h00000100, 32'h00000100);
    write_reg(8'h04, 32'd1);
    expect_reg(8'h01, 32'h00000100, 32'h00000000);

    // Wrong kinds and last flags inside a level are counted through and flagged
    $display("pde_top_stub_tb: framing errors and a ring reset inside a level");
    begin
      int base;
      base = stream.size();
      add_level('{200, 64, 5, 1'b1, 1'b1});
      stream[base + 1 + 3 * 25 + 5].kind  = 2'd3;
      stream[base + 1 + 10 * 25 + 24].last = 1'b0;
      stream[base + 1 + 11 * 25 + 7].last  = 1'b1;
      stream[base + 1 + 12 * 25].kind      = 2'd1;
    end

    // A ring reset in the middle of the level leaves the stream running
    repeat (600) @(posedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (20) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (stream.size() == 0) begin
      error("the ring reset came after the level");
    end
    wait_stream(400000);
    check_words();
    expect_reg(8'h01, 32'h00000100, 32'h00000100);
    write_reg(8'h04, 32'd1);
    expect_reg(8'h01, 32'h00000100, 32'h00000000);

    // Core reset in the middle of a level: ports fall, the rest of the level is dropped, the next frame runs
    $display("pde_top_stub_tb: core reset in mid-level");
    credit_delay = 2;
    add_level('{640, 72, 9, 1'b1, 1'b0});
    repeat (1500) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.1;
    reset_window = 1'b1;
    if (pix_tready || det_tvalid) begin
      error("port handshake still open on the third edge of a core reset");
    end
    repeat (30) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    reset_window = 1'b0;
    for (int k = 0; k < 8; k++) begin
      records_expected[k].delete();
      if (reset_edges[k] == 0) begin
        error($sformatf("slice %0d never saw the reset", k));
      end
    end
    end_levels.delete();
    end_finals.delete();
    ends_expected = 0;
    ends_seen     = 0;
    repeat (10) @(posedge core_clk);
    check_words();
    expect_reg(8'h03, 32'hFFFFFFFF, 32'd0);
    expect_reg(8'h20, 32'hFFFFFFFF, 32'h80000000);
    add_level('{300, 64, 4, 1'b0, 1'b0});
    for (int i = 0; i < ends_expected; i++) begin
      void'(end_levels.pop_back());
      void'(end_finals.pop_back());
    end
    for (int k = 0; k < 8; k++) begin
      records_expected[k].delete();
    end
    ends_expected = 0;
    add_level('{200, 64, 0, 1'b1, 1'b1});
    wait_stream(400000);
    check_words();
    for (int k = 0; k < 8; k++) begin
      if (thresholds[k][0] !== 32'h80000000 || thresholds[k][15] !== 32'd0) begin
        error($sformatf("slice %0d thresholds not back at their reset values after a core reset", k));
      end
    end
    if (handshakes_in_reset != 0) begin
      error($sformatf("%0d handshakes during the core reset", handshakes_in_reset));
    end
    expect_reg(8'h03, 32'hFFFFFFFF, 32'(detections_seen - detections_before_reset));

    for (int k = 0; k < 8; k++) begin
      if (late_gates[k] != 0) begin
        error($sformatf("slice %0d clock opened late %0d times", k, late_gates[k]));
      end
    end
    errors += stub_pkg::errors;
    $display("pde_top_stub_tb: %0d detections, %0d end records, %0d stand-in errors, %0d errors", detections_seen,
             ends_seen, stub_pkg::errors, errors);
    $finish(0);
  end

  // Detections counted before the core reset, which DETECTIONS forgets
  always @(negedge core_rst_n) begin
    detections_before_reset = detections_seen;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    error("time limit reached");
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
