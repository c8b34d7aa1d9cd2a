// Configuration ring node testbench

`timescale 1ns / 1ps

module ring_node_tb;

  localparam logic [7:0] NODE = 8'h21;

  typedef logic [7:0] packet_t [$];

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_node_rst_n;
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
  logic        core_ack = 1'b0;
  logic        core_refuse = 1'b0;
  logic [1:0]  core_status = 2'd0;
  logic [31:0] core_rdata = 32'd0;
  logic        force_down = 1'b0;

  reset_sync u_reset_sync (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .core_port_rst_n  (),
    .core_logic_rst_n (),
    .slice_rst_n      (),
    .ring_node_rst_n  (ring_node_rst_n),
    .ring_down_core   (),
    .core_down_ring   (core_down_ring)
  );

  ring_node #(
    .RING_NODE (NODE)
  ) u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_node_rst_n),
    .core_down      (core_down_ring || force_down),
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

  always #5 ring_clk = !ring_clk;
  always #0.47 core_clk = !core_clk;

  int          errors;
  int          cycle;
  logic [9:0]  schedule [int];
  packet_t     seen [$];
  int          seen_at [$];
  packet_t     current;
  int          current_at;
  logic [31:0] registers [256];
  int          requests_raised;
  int          release_at = -1;
  int          out_during_reset;
  bit          in_reset_window;
  bit          headless;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at ring cycle %0d: %s", cycle, text);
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

  // Drive scheduled bytes half a cycle ahead of the edge that samples them
  always @(negedge ring_clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 == release_at) begin
      ring_rst_n <= 1'b1;
    end
    if (schedule.exists(cycle + 1)) begin
      {ring_in_valid, ring_in_sop, ring_in_data} <= schedule[cycle + 1];
      schedule.delete(cycle + 1);
    end else begin
      {ring_in_valid, ring_in_sop, ring_in_data} <= 10'd0;
    end
  end

  task automatic put_run(input int at, input packet_t packet);
    foreach (packet[i]) begin
      schedule[at + i] = {1'b1, 1'b0, packet[i]};
    end
  endtask

  task automatic put_packet(input int at, input packet_t packet);
    foreach (packet[i]) begin
      if (schedule.exists(at + i)) begin
        fail("overlapping schedule in the bench");
      end
      schedule[at + i] = {1'b1, i == 0, packet[i]};
    end
  endtask

  // Split the output into packets at each start byte or gap
  always @(negedge ring_clk) begin
    if (ring_out_valid && in_reset_window) begin
      out_during_reset++;
    end
    if (ring_out_valid && ring_out_sop) begin
      if (current.size() != 0) begin
        seen.push_back(current);
        seen_at.push_back(current_at);
      end
      current    = {};
      current_at = cycle;
      current.push_back(ring_out_data);
    end else if (ring_out_valid) begin
      if (current.size() == 0 && !headless) begin
        fail("output byte without a start byte");
      end
      if (current.size() == 0) begin
        current_at = cycle;
      end
      current.push_back(ring_out_data);
    end else if (current.size() != 0) begin
      seen.push_back(current);
      seen_at.push_back(current_at);
      current = {};
    end
  end

  // Count the resets that reach the node
  int node_resets;
  int core_down_views;

  always @(negedge ring_node_rst_n) begin
    node_resets++;
  end

  always @(posedge core_down_ring) begin
    core_down_views++;
  end

  // Pulse core_rst_n for 0.2 ns around a ring edge that lies at least 0.25 ns after a core edge
  // and 0.25 ns before the next, so that only a synchroniser on the ring clock could sample it.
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

  // Core half of the handshake, with a register array
  initial begin
    foreach (registers[a]) begin
      registers[a] = 32'hA5000000 | 32'(a);
    end
    forever begin
      @(posedge core_clk);
      if (ring_request) begin
        requests_raised++;
        repeat (4) @(posedge core_clk);
        if (ring_addr >= 8'hF0) begin
          core_status <= 2'd2;
          core_rdata  <= 32'd0;
        end else if (ring_write) begin
          registers[ring_addr] = ring_wdata;
          core_status <= 2'd0;
          core_rdata  <= 32'd0;
        end else begin
          core_status <= 2'd0;
          core_rdata  <= registers[ring_addr];
        end
        @(posedge core_clk);
        core_ack <= 1'b1;
        while (ring_request) begin
          @(posedge core_clk);
        end
        repeat (3) @(posedge core_clk);
        core_ack <= 1'b0;
      end
    end
  end

  function automatic packet_t read_packet(input logic [7:0] addr);
    return '{NODE, 8'h02, addr};
  endfunction

  function automatic packet_t write_packet(input logic [7:0] addr, input logic [31:0] value);
    return '{NODE, 8'h01, addr, value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic packet_t answer(input logic [7:0] cmd, input logic [7:0] addr, input logic [1:0] status,
                                     input logic [31:0] value);
    return '{8'h00, cmd, addr, {6'd0, status}, value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic packet_t foreign_packet(input int length, input int tag);
    packet_t packet;
    packet.push_back(8'h30 + 8'(tag % 16));
    for (int i = 1; i < length; i++) begin
      packet.push_back(8'(tag * 16 + i));
    end
    return packet;
  endfunction

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Compare the packets seen with those expected, in any order
  task automatic expect_packets(input string name, input packet_t wanted [$]);
    packet_t got [$];
    settle(60);
    got = seen;
    seen.delete();
    seen_at.delete();
    if (got.size() != wanted.size()) begin
      fail($sformatf("%s: %0d packets out, expected %0d", name, got.size(), wanted.size()));
    end
    foreach (wanted[w]) begin
      int found;
      found = -1;
      foreach (got[g]) begin
        if (found < 0 && got[g] == wanted[w]) begin
          found = g;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: missing packet %s", name, show(wanted[w])));
      end else begin
        got.delete(found);
      end
    end
    foreach (got[g]) begin
      fail($sformatf("%s: unexpected packet %s", name, show(got[g])));
    end
  endtask

  initial begin
    packet_t wanted [$];
    int start;

    $display("ring_node_tb: ring reset");
    settle(4);
    ring_rst_n <= 1'b1;
    settle(4);

    // Forward a foreign packet one cycle after the input stages
    $display("ring_node_tb: foreign packet");
    start = cycle + 5;
    put_packet(start, foreign_packet(5, 1));
    settle(20);
    // Two input stages and the output register: the byte is on the output wire two cycles after the input wire
    if (seen.size() != 1 || seen_at[0] != start + 2) begin
      fail($sformatf("foreign packet forwarded in cycle %0d, expected %0d", seen.size() ? seen_at[0] : -1, start + 2));
    end
    expect_packets("foreign", '{foreign_packet(5, 1)});

    // Read and write
    $display("ring_node_tb: read and write");
    put_packet(cycle + 3, read_packet(8'h12));
    expect_packets("read", '{answer(8'h82, 8'h12, 2'd0, 32'hA5000012)});
    put_packet(cycle + 3, write_packet(8'h13, 32'h01234567));
    expect_packets("write", '{answer(8'h81, 8'h13, 2'd0, 32'd0)});
    if (registers[8'h13] != 32'h01234567) begin
      fail("write did not reach the register");
    end
    put_packet(cycle + 3, read_packet(8'hF3));
    expect_packets("core status", '{answer(8'h82, 8'hF3, 2'd2, 32'd0)});

    // Malformed packets
    $display("ring_node_tb: malformed packets");
    put_packet(cycle + 3, '{NODE, 8'h07, 8'h10});
    expect_packets("bad command", '{answer(8'h87, 8'h10, 2'd3, 32'd0)});
    put_packet(cycle + 3, '{NODE, 8'h01, 8'h14, 8'h11, 8'h22});
    expect_packets("short write", '{answer(8'h81, 8'h14, 2'd3, 32'd0)});
    put_packet(cycle + 3, '{NODE});
    expect_packets("node only", '{answer(8'h80, 8'h00, 2'd3, 32'd0)});
    put_packet(cycle + 3, '{NODE, 8'h02, 8'h15, 8'h99, 8'h98});
    expect_packets("long read", '{answer(8'h82, 8'h15, 2'd0, 32'hA5000015)});
    put_packet(cycle + 3, '{NODE, 8'h01, 8'h17, 8'h01, 8'h02, 8'h03, 8'h04, 8'hEE, 8'hEF, 8'hF0, 8'hF1});
    expect_packets("long write", '{answer(8'h81, 8'h17, 2'd0, 32'd0)});
    if (registers[8'h17] != 32'h04030201) begin
      fail($sformatf("long write left %h in the register", registers[8'h17]));
    end

    // A run of bytes without a start byte is nobody's request, so it passes on unchanged
    headless = 1'b1;
    requests_raised = 0;
    put_run(cycle + 3, '{NODE, 8'h02, 8'h18});
    expect_packets("run without a start byte", '{'{NODE, 8'h02, 8'h18}});
    if (requests_raised != 0) begin
      fail("a run without a start byte raised a request");
    end
    headless = 1'b0;

    // A response colliding with a foreign packet at every offset
    $display("ring_node_tb: foreign packets during a response");
    for (int offset = 0; offset < 24; offset++) begin
      for (int length = 2; length <= 9; length += 7) begin
        start = cycle + 3;
        put_packet(start, read_packet(8'h50 + 8'(offset)));
        put_packet(start + 3 + offset, foreign_packet(length, offset));
        expect_packets($sformatf("collision at %0d, length %0d", offset, length),
                       '{answer(8'h82, 8'h50 + 8'(offset), 2'd0, 32'hA5000050 + 32'(offset)),
                         foreign_packet(length, offset)});
      end
    end

    // Back-to-back foreign packets that fill the queue during a response
    $display("ring_node_tb: queue filled during a response");
    for (int offset = 6; offset < 16; offset++) begin
      start = cycle + 3;
      put_packet(start, read_packet(8'h20));
      put_packet(start + 3 + offset, foreign_packet(3, 1));
      put_packet(start + 6 + offset, foreign_packet(4, 2));
      put_packet(start + 10 + offset, foreign_packet(3, 3));
      put_packet(start + 13 + offset, foreign_packet(6, 4));
      expect_packets($sformatf("queue at %0d", offset),
                     '{answer(8'h82, 8'h20, 2'd0, 32'hA5000020), foreign_packet(3, 1), foreign_packet(4, 2),
                       foreign_packet(3, 3), foreign_packet(6, 4)});
    end

    // A second request while the first is unanswered is dropped
    $display("ring_node_tb: two requests");
    start = cycle + 3;
    put_packet(start, read_packet(8'h31));
    put_packet(start + 5, read_packet(8'h32));
    expect_packets("two requests", '{answer(8'h82, 8'h31, 2'd0, 32'hA5000031)});

    // Core in reset
    $display("ring_node_tb: core in reset");
    force_down = 1'b1;
    settle(2);
    requests_raised = 0;
    put_packet(cycle + 3, write_packet(8'h16, 32'hDEADBEEF));
    expect_packets("core down", '{answer(8'h81, 8'h16, 2'd1, 32'd0)});
    if (requests_raised != 0 || registers[8'h16] == 32'hDEADBEEF) begin
      fail("a request reached the core while it was in reset");
    end
    force_down = 1'b0;
    settle(4);

    // Ring reset during a response with queued bytes, then a request at each early cycle after release
    // The output register clears on the third edge after ring_rst_n falls: two synchroniser stages, then the clear.
    for (int delay = 0; delay < 4; delay++) begin
      for (int cut = 10; cut < 18; cut += 3) begin
        $display("ring_node_tb: ring reset %0d cycles into a request, request %0d cycles after release", cut, delay);
        start = cycle + 3;
        put_packet(start, read_packet(8'h40));
        put_packet(start + 9, foreign_packet(8, 5));
        settle(cut);
        ring_rst_n <= 1'b0;
        settle(3);
        @(negedge ring_clk);
        in_reset_window = 1'b1;
        settle(6);
        @(negedge ring_clk);
        in_reset_window = 1'b0;
        seen.delete();
        seen_at.delete();
        current = {};
        release_at = cycle + 3;
        put_packet(release_at + delay, read_packet(8'h41 + 8'(delay)));
        expect_packets($sformatf("after release %0d", delay),
                       '{answer(8'h82, 8'h41 + 8'(delay), 2'd0, 32'hA5000041 + 32'(delay))});
      end
    end
    if (out_during_reset != 0) begin
      fail($sformatf("%0d bytes sent while the ring was in reset", out_during_reset));
    end

    // Ring reset pulses between two ring edges, at each cycle of a request with a foreign packet behind it
    // No edge samples them, so the node must carry on as if nothing happened.
    $display("ring_node_tb: ring reset pulses between two ring edges");
    node_resets = 0;
    for (int cut = 0; cut < 18; cut++) begin
      start = cycle + 3;
      put_packet(start, read_packet(8'h48));
      put_packet(start + 9, foreign_packet(8, 6));
      settle(cut);
      #2.0;
      ring_rst_n = 1'b0;
      #3.0;
      ring_rst_n = 1'b1;
      expect_packets($sformatf("ring pulse between edges %0d cycles into a request", cut),
                     '{answer(8'h82, 8'h48, 2'd0, 32'hA5000048), foreign_packet(8, 6)});
    end
    if (node_resets != 0) begin
      fail($sformatf("ring reset pulses between edges reset the node %0d times", node_resets));
    end

    // Core reset pulses that fall between two core edges but over a ring edge, at each cycle of a request
    // The core never takes such a pulse, so the node must not see the core down or answer status 1.
    $display("ring_node_tb: core reset pulses between two core edges");
    core_down_views = 0;
    for (int cut = 0; cut < 14; cut++) begin
      put_packet(cycle + 3, read_packet(8'h49));
      settle(cut);
      core_pulse_between_edges();
      expect_packets($sformatf("core pulse between edges %0d cycles into a request", cut),
                     '{answer(8'h82, 8'h49, 2'd0, 32'hA5000049)});
    end
    if (core_down_views != 0) begin
      fail($sformatf("core reset pulses between edges reached the node %0d times", core_down_views));
    end

    $display("ring_node_tb: %0d errors", errors);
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
