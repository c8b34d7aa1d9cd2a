// Ring node and register file testbench across both clock domains

`timescale 1ns / 1ps

module ring_cfg_tb;

  localparam logic [7:0]  NODE     = 8'h21;
  localparam logic [31:0] T1_RESET = 32'h80000000;

  typedef logic [7:0] packet_t [$];

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_port_rst_n;
  logic        core_logic_rst_n;
  logic        ring_node_rst_n;
  logic        ring_down_core;
  logic        core_down_ring;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        core_ack;
  logic        core_refuse;
  logic [1:0]  core_status;
  logic [31:0] core_rdata;
  logic        framing_error = 1'b0;
  logic        commit_take = 1'b0;
  logic        commit_pending;
  logic [31:0] threshold_value;

  reset_sync u_reset_sync (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .core_port_rst_n  (core_port_rst_n),
    .core_logic_rst_n (core_logic_rst_n),
    .slice_rst_n      (),
    .ring_node_rst_n  (ring_node_rst_n),
    .ring_down_core   (ring_down_core),
    .core_down_ring   (core_down_ring)
  );

  ring_node #(
    .RING_NODE (NODE)
  ) u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_node_rst_n),
    .core_down      (core_down_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_request   (ring_request),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .core_ack       (core_ack),
    .core_refuse    (core_refuse),
    .core_status    (core_status),
    .core_rdata     (core_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .ring_down       (ring_down_core),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .core_ack        (core_ack),
    .core_refuse     (core_refuse),
    .core_status     (core_status),
    .core_rdata      (core_rdata),
    .busy            (8'h00),
    .framing_error   (framing_error),
    .detection_sent  (1'b0),
    .commit_take     (commit_take),
    .commit_pending  (commit_pending),
    .threshold_index (4'd0),
    .threshold_value (threshold_value)
  );

  always #5 ring_clk = !ring_clk;
  always #0.4705 core_clk = !core_clk;

  int          errors;
  int          cycle;
  logic [9:0]  schedule [int];
  packet_t     seen [$];
  packet_t     current;
  int          ring_release_at = -1;
  realtime     raised_at;
  int          out_in_reset;
  bit          ring_reset_window;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endfunction

  function automatic string show(packet_t packet);
    string text;
    text = "";
    foreach (packet[i]) begin
      text = {text, $sformatf("%02h ", packet[i])};
    end
    return text;
  endfunction

  // Ring driver, half a cycle ahead of the sampling edge
  always @(negedge ring_clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 == ring_release_at) begin
      ring_rst_n <= 1'b1;
    end
    if (schedule.exists(cycle + 1)) begin
      {ring_in_valid, ring_in_sop, ring_in_data} <= schedule[cycle + 1];
      schedule.delete(cycle + 1);
    end else begin
      {ring_in_valid, ring_in_sop, ring_in_data} <= 10'd0;
    end
  end

  task automatic put_packet(input int at, input packet_t packet);
    foreach (packet[i]) begin
      schedule[at + i] = {1'b1, i == 0, packet[i]};
    end
  endtask

  // Ring monitor
  always @(negedge ring_clk) begin
    if (ring_out_valid && ring_reset_window) begin
      out_in_reset++;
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

  always @(posedge ring_request) begin
    raised_at = $realtime;
  end

  // Count the resets that each half takes
  int ring_node_resets;
  int ring_down_views;
  int core_logic_resets;

  always @(negedge ring_node_rst_n) begin
    ring_node_resets++;
  end

  always @(posedge ring_down_core) begin
    ring_down_views++;
  end

  always @(negedge core_logic_rst_n) begin
    core_logic_resets++;
  end

  // Count the writes that the core half carries out
  int writes_done;

  always @(posedge core_clk) begin
    if (u_cfg_regs.execute_write) begin
      writes_done++;
    end
  end

  // Hold the core's view of a request that a ring reset cut high for two core cycles after the reset ends
  bit late_request;
  bit request_cut;
  int late_requests;

  always @(negedge ring_node_rst_n) begin
    request_cut = ring_request;
  end

  always @(negedge ring_down_core) begin
    if (late_request && request_cut) begin
      late_requests++;
      force u_cfg_regs.request_seen = 1'b1;
      repeat (2) @(posedge core_clk);
      #0.1;
      release u_cfg_regs.request_seen;
    end
    request_cut = 1'b0;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    fail("time limit reached");
    $finish(0);
  end

  function automatic packet_t read_packet(input logic [7:0] addr);
    return '{NODE, 8'h02, addr};
  endfunction

  function automatic packet_t write_packet(input logic [7:0] addr, input logic [31:0] value);
    return '{NODE, 8'h01, addr, value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic packet_t foreign_packet(input int tag);
    return '{8'h44, 8'(tag), 8'hC3, 8'h3C};
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Send one request and wait for its answer
  task automatic request(input packet_t packet, output logic [1:0] status, output logic [31:0] value);
    int waited;
    seen.delete();
    put_packet(cycle + 2, packet);
    waited = 0;
    while (seen.size() == 0 && waited < 400) begin
      ring_cycles(1);
      waited++;
    end
    status = 2'd3;
    value  = 32'hxxxxxxxx;
    if (seen.size() == 0) begin
      fail($sformatf("no answer to %s", show(packet)));
    end else begin
      packet_t answer;
      answer = seen.pop_front();
      if (answer.size() != 8 || answer[0] != 8'h00 || answer[1] != (packet[1] | 8'h80) || answer[2] != packet[2]) begin
        fail($sformatf("answer %s to %s", show(answer), show(packet)));
      end else begin
        status = answer[3][1:0];
        value  = {answer[7], answer[6], answer[5], answer[4]};
      end
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    request(write_packet(addr, data), status, value);
    if (status != 2'd0) begin
      fail($sformatf("write %02h answered with status %0d", addr, status));
    end
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] want);
    logic [1:0]  status;
    logic [31:0] value;
    request(read_packet(addr), status, value);
    if (status != 2'd0 || value != want) begin
      fail($sformatf("read %02h gave status %0d value %h, expected %h", addr, status, value, want));
    end
  endtask

  task automatic core_pulse_framing();
    @(posedge core_clk);
    framing_error <= 1'b1;
    @(posedge core_clk);
    framing_error <= 1'b0;
  endtask

  task automatic core_pulse_commit();
    @(posedge core_clk);
    commit_take <= 1'b1;
    @(posedge core_clk);
    commit_take <= 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Pulse core_rst_n for 0.2 ns around a ring edge that lies at least 0.25 ns after a core edge
  // and 0.25 ns before the next, so that the ring synchroniser samples the pulse and the core's never does.
  task automatic core_pulse_between_edges();
    realtime core_edge;
    realtime ring_edge;
    forever begin
      @(posedge core_clk);
      core_edge = $realtime;
      ring_edge = 5.0 + 10.0 * $ceil((core_edge - 5.0) / 10.0);
      if (ring_edge - core_edge >= 0.25 && ring_edge - core_edge <= 0.65) begin
        break;
      end
    end
    #(ring_edge - core_edge - 0.1);
    core_rst_n = 1'b0;
    #0.2;
    core_rst_n = 1'b1;
  endtask

  // Check that exactly one answer came back and that it reports the write as done
  task automatic check_write_answer(input packet_t answers [$], input logic [31:0] data, input string what);
    if (answers.size() != 1) begin
      fail($sformatf("%s: %0d answers to the write", what, answers.size()));
    end else if (answers[0].size() != 8 || answers[0][1] != 8'h81 || answers[0][3] != 8'd0) begin
      fail($sformatf("%s: write of %h answered %s", what, data, show(answers[0])));
    end
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #2.1;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #2.1;
    ring_rst_n = 1'b1;
  endtask

  initial begin
    logic [1:0]  status;
    logic [31:0] value;
    int          refusals;

    $display("ring_cfg_tb: reset both domains");
    #40;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(6);
    expect_reg(8'h00, 32'h50444501);
    write_reg(8'h13, 32'h00001313);
    expect_reg(8'h13, 32'h00001313);

    // Core reset after one write (COMMIT), then after two writes (a threshold, then CLEAR)
    $display("ring_cfg_tb: core reset after one and after two writes");
    write_reg(8'h02, 32'd1);
    core_pulse_commit();
    core_reset(40);
    ring_cycles(4);
    core_pulse_framing();
    expect_reg(8'h01, 32'h00000100);
    write_reg(8'h14, 32'h00001414);
    write_reg(8'h04, 32'd1);
    core_reset(40);
    ring_cycles(4);
    core_pulse_framing();
    expect_reg(8'h01, 32'h00000100);
    expect_reg(8'h14, T1_RESET);
    write_reg(8'h04, 32'd1);

    // Ring reset after one write and after two writes: nothing is replayed
    $display("ring_cfg_tb: ring reset after one and after two writes");
    write_reg(8'h02, 32'd1);
    core_pulse_commit();
    ring_reset(4);
    ring_cycles(4);
    expect_reg(8'h01, 32'h00000000);
    write_reg(8'h15, 32'h00001515);
    write_reg(8'h04, 32'd1);
    core_pulse_framing();
    ring_reset(4);
    ring_cycles(4);
    expect_reg(8'h01, 32'h00000100);
    expect_reg(8'h15, 32'h00001515);
    write_reg(8'h04, 32'd1);

    // The ring keeps forwarding during a core reset, and answers requests with status 1
    $display("ring_cfg_tb: ring traffic during a long core reset");
    fork
      core_reset(400);
      begin
        ring_cycles(4);
        seen.delete();
        put_packet(cycle + 2, foreign_packet(1));
        ring_cycles(12);
        if (seen.size() != 1 || seen[0] != foreign_packet(1)) begin
          fail("foreign packet not forwarded during a core reset");
        end
        request(write_packet(8'h16, 32'h00001616), status, value);
        if (status != 2'd1) begin
          fail($sformatf("write during a core reset answered with status %0d", status));
        end
      end
    join
    expect_reg(8'h16, T1_RESET);
    expect_reg(8'h13, T1_RESET);

    // A short core reset as the request is raised: refused, never carried out
    $display("ring_cfg_tb: short core reset at the request");
    for (int offset = 0; offset < 3; offset++) begin
      fork
        request(write_packet(8'h17, 32'h00001717), status, value);
        begin
          @(posedge ring_request);
          repeat (offset) @(negedge core_clk);
          core_reset(10);
        end
      join
      if (status != 2'd1) begin
        fail($sformatf("write cut by a short core reset answered with status %0d", status));
      end
      ring_cycles(4);
      expect_reg(8'h17, T1_RESET);
    end

    // A short core reset anywhere in a write
    // A write may be carried out only if the core reset ended before the ring raised the request.
    $display("ring_cfg_tb: short core reset swept over a write");
    refusals = 0;
    for (int offset = 0; offset < 130; offset++) begin
      realtime    reset_end;
      logic [1:0] written;
      raised_at = 1.0e9;
      fork
        request(write_packet(8'h18, 32'h00001818), status, value);
        begin
          #(80.0 + 0.7 * offset);
          core_reset(10);
          reset_end = $realtime;
        end
      join
      if (status == 2'd1) begin
        refusals++;
      end else if (status != 2'd0) begin
        fail($sformatf("write answered with status %0d", status));
      end
      ring_cycles(4);
      written = status;
      request(read_packet(8'h18), status, value);
      if (written == 2'd1 && value != T1_RESET) begin
        fail($sformatf("write answered with status 1 was carried out, offset %0d", offset));
      end else if (value == 32'h00001818 && reset_end >= raised_at) begin
        fail($sformatf("write carried out after a core reset at offset %0d", offset));
      end else if (value != 32'h00001818 && value != T1_RESET) begin
        fail($sformatf("register 18 holds %h", value));
      end
      if (value == 32'h00001818) begin
        core_reset(10);
        ring_cycles(4);
      end
    end
    $display("ring_cfg_tb: %0d of 130 writes refused", refusals);

    // A long core reset that starts while a write is raised: answered during the reset, never carried out after it
    $display("ring_cfg_tb: long core reset swept over a raised write");
    for (int offset = 0; offset < 40; offset++) begin
      realtime    answered;
      realtime    reset_end;
      logic [1:0] written;
      fork
        begin
          request(write_packet(8'h1A, 32'h00001A1A), status, value);
          answered = $realtime;
        end
        begin
          #(90.0 + 1.0 * offset);
          core_reset(300);
          reset_end = $realtime;
        end
      join
      written = status;
      if (written == 2'd1 && answered > reset_end) begin
        fail($sformatf("status 1 only after the long core reset ended, offset %0d", offset));
      end
      ring_cycles(4);
      request(read_packet(8'h1A), status, value);
      if (value != T1_RESET || (written != 2'd0 && written != 2'd1)) begin
        fail($sformatf("long reset at offset %0d: status %0d, register 1a holds %h", offset, written, value));
      end
    end

    // A ring reset swept over a write: done completely or not at all, and the ring answers at once after
    $display("ring_cfg_tb: ring reset swept over a write, then a request in each early cycle");
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] previous;
      logic [31:0] data;
      previous = offset == 0 ? T1_RESET : 32'h1900 + 32'(offset - 1);
      data   = 32'h1900 + 32'(offset);
      put_packet(cycle + 2, write_packet(8'h19, data));
      ring_cycles(1 + offset);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_cycles(3);
      @(negedge ring_clk);
      ring_reset_window = 1'b1;
      ring_cycles(5);
      @(negedge ring_clk);
      ring_reset_window = 1'b0;
      ring_release_at   = cycle + 2;
      seen.delete();
      current = {};
      put_packet(ring_release_at + offset % 4, read_packet(8'h19));
      ring_cycles(30);
      if (seen.size() != 1) begin
        fail($sformatf("%0d answers to a read right after the ring reset", seen.size()));
      end else begin
        value = {seen[0][7], seen[0][6], seen[0][5], seen[0][4]};
        if (seen[0][3] != 8'd0 || (value != previous && value != data)) begin
          fail($sformatf("register 19 holds %h after a ring reset, expected %h or %h", value, previous, data));
        end
        if (value != data) begin
          write_reg(8'h19, data);
        end
      end
    end
    if (out_in_reset != 0) begin
      fail($sformatf("%0d bytes sent during ring resets", out_in_reset));
    end

    // Ring resets held over one ring edge, swept over a write: every request after one must be answered,
    // and the write is done or not
    $display("ring_cfg_tb: ring reset pulses over one ring edge swept over a write");
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] previous;
      logic [31:0] data;
      previous = offset == 0 ? T1_RESET : 32'h1B00 + 32'(offset - 1);
      data = 32'h1B00 + 32'(offset);
      put_packet(cycle + 2, write_packet(8'h1B, data));
      ring_cycles(5 + offset);
      @(posedge ring_clk);
      #7.0;
      ring_rst_n = 1'b0;
      #6.0;
      ring_rst_n = 1'b1;
      ring_cycles(40);
      seen.delete();
      current = {};
      request(read_packet(8'h1B), status, value);
      if (status != 2'd0 || (value != previous && value != data)) begin
        fail($sformatf("ring reset pulse at offset %0d: status %0d, register 1b holds %h", offset, status, value));
      end
      if (value != data) begin
        write_reg(8'h1B, data);
      end
    end

    // Ring reset pulses between two ring edges, swept over a write
    // No ring edge samples them, so neither half may see a reset, and the write is answered and done.
    $display("ring_cfg_tb: ring reset pulses between two ring edges swept over a write");
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] data;
      int          node_resets;
      int          core_views;
      data = 32'h1C00 + 32'(offset);
      node_resets = ring_node_resets;
      core_views  = ring_down_views;
      seen.delete();
      current = {};
      put_packet(cycle + 2, write_packet(8'h1C, data));
      ring_cycles(5 + offset);
      @(posedge ring_clk);
      #2.0;
      ring_rst_n = 1'b0;
      #3.0;
      ring_rst_n = 1'b1;
      ring_cycles(40);
      if (ring_node_resets != node_resets || ring_down_views != core_views) begin
        fail($sformatf("ring reset pulse between edges at offset %0d reached the node %0d times and the core %0d times",
                       offset, ring_node_resets - node_resets, ring_down_views - core_views));
      end
      check_write_answer(seen, data, $sformatf("ring reset pulse between edges at offset %0d", offset));
      seen.delete();
      current = {};
      expect_reg(8'h1C, data);
    end

    // Core reset pulses between two core edges, each over a ring edge, swept over a write
    // The ring half samples such a pulse but the core never does, so the ring must not answer status 1.
    $display("ring_cfg_tb: core reset pulses between two core edges swept over a write");
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] data;
      int          core_resets;
      data = 32'h1D00 + 32'(offset);
      core_resets = core_logic_resets;
      seen.delete();
      current = {};
      put_packet(cycle + 2, write_packet(8'h1D, data));
      ring_cycles(offset);
      core_pulse_between_edges();
      ring_cycles(40);
      if (core_logic_resets != core_resets) begin
        fail($sformatf("core reset pulse between edges at offset %0d reset the core", offset));
      end
      check_write_answer(seen, data, $sformatf("core reset pulse between edges at offset %0d", offset));
      seen.delete();
      current = {};
      expect_reg(8'h1D, data);
    end

    // One-cycle ring resets swept over a write, with the cut request seen late in the core
    // The crossing may deliver the request up to a core period after the reset, on top of one cycle of
    // synchroniser skew, so hold the core's view of a cut request high for two cycles after the reset ends.
    // The core half must still carry the write out at most once.
    $display("ring_cfg_tb: one-cycle ring resets with the cut request seen two core cycles late");
    late_request = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] previous;
      logic [31:0] data;
      int          done;
      previous = offset == 0 ? T1_RESET : 32'h1E00 + 32'(offset - 1);
      data = 32'h1E00 + 32'(offset);
      done = writes_done;
      put_packet(cycle + 2, write_packet(8'h1E, data));
      ring_cycles(8 + offset / 2);
      @(posedge ring_clk);
      #(offset % 2 == 0 ? 7.0 : 9.0);
      ring_rst_n = 1'b0;
      #6.0;
      ring_rst_n = 1'b1;
      ring_cycles(40);
      if (writes_done - done > 1) begin
        fail($sformatf("one-cycle ring reset at offset %0d: the write was carried out %0d times", offset,
                       writes_done - done));
      end
      seen.delete();
      current = {};
      request(read_packet(8'h1E), status, value);
      if (status != 2'd0 || (value != previous && value != data)) begin
        fail($sformatf("one-cycle ring reset at offset %0d: status %0d, register 1e holds %h", offset, status, value));
      end
      if (value != data) begin
        write_reg(8'h1E, data);
      end
    end
    late_request = 1'b0;
    $display("ring_cfg_tb: %0d cut requests held late", late_requests);
    if (late_requests == 0) begin
      fail("no one-cycle ring reset cut a raised request");
    end

    $display("ring_cfg_tb: %0d errors", errors);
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
