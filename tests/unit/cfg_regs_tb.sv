// Configuration register testbench

`timescale 1ns / 1ps

module cfg_regs_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_down = 1'b0;
  logic        ring_request = 1'b0;
  logic        ring_write = 1'b0;
  logic [7:0]  ring_addr = 8'd0;
  logic [31:0] ring_wdata = 32'd0;
  logic        core_ack;
  logic        core_refuse;
  logic [1:0]  core_status;
  logic [31:0] core_rdata;
  logic [7:0]  busy = 8'h5A;
  logic        framing_error = 1'b0;
  logic        detection_sent = 1'b0;
  logic        commit_take = 1'b0;
  logic        commit_pending;
  logic [3:0]  threshold_index = 4'd0;
  logic [31:0] threshold_value;

  cfg_regs u_cfg_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_down       (ring_down),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .core_ack        (core_ack),
    .core_refuse     (core_refuse),
    .core_status     (core_status),
    .core_rdata      (core_rdata),
    .busy            (busy),
    .framing_error   (framing_error),
    .detection_sent  (detection_sent),
    .commit_take     (commit_take),
    .commit_pending  (commit_pending),
    .threshold_index (threshold_index),
    .threshold_value (threshold_value)
  );

  always #0.47 clk = !clk;

  localparam logic [31:0] T1_RESET = 32'h80000000;

  int          errors;
  logic [7:0]  read_only [6] = '{8'h00, 8'h01, 8'h03, 8'h20, 8'h2E, 8'h2F};
  logic [7:0]  unlisted [5] = '{8'h05, 8'h0F, 8'h30, 8'h80, 8'hFF};
  int          reset_lengths [4] = '{1, 3, 10, 25};
  logic [1:0]  status;
  logic [31:0] value;
  bit          refused;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endfunction

  // Ring half of the handshake, stepped on a 10 ns clock of its own phase
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data);
    int waited;
    #3.3;
    ring_write   = write;
    ring_addr    = addr;
    ring_wdata   = data;
    #10;
    ring_request = 1'b1;
    waited       = 0;
    while (!core_ack && !core_refuse && waited < 100) begin
      #10;
      waited++;
    end
    if (waited == 100) begin
      fail($sformatf("no answer to the access of %02h", addr));
    end
    refused      = core_refuse;
    status       = core_refuse ? 2'd1 : core_status;
    value        = core_refuse ? 32'd0 : core_rdata;
    #10;
    ring_request = 1'b0;
    waited       = 0;
    while ((core_ack || core_refuse) && waited < 100) begin
      #10;
      waited++;
    end
    if (waited == 100) begin
      fail("the answer never fell");
    end
    ring_write = 1'bx;
    ring_addr  = 8'hxx;
    ring_wdata = 32'hxxxxxxxx;
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [1:0] want_status, input logic [31:0] want);
    access(1'b0, addr, 32'd0);
    if (status != want_status || value != want) begin
      fail($sformatf("read %02h gave status %0d value %h, expected %0d %h", addr, status, value, want_status, want));
    end
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] want_status);
    access(1'b1, addr, data);
    if (status != want_status || value != 32'd0) begin
      fail($sformatf("write %02h gave status %0d value %h, expected %0d", addr, status, value, want_status));
    end
  endtask

  task automatic pulse_commit();
    @(posedge clk);
    commit_take <= 1'b1;
    @(posedge clk);
    commit_take <= 1'b0;
  endtask

  task automatic pulse_framing();
    @(posedge clk);
    framing_error <= 1'b1;
    @(posedge clk);
    framing_error <= 1'b0;
  endtask

  task automatic pulse_detections(input int count);
    repeat (count) begin
      @(posedge clk);
      detection_sent <= 1'b1;
      @(posedge clk);
      detection_sent <= 1'b0;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    $display("cfg_regs_tb: reset");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Reset values
    $display("cfg_regs_tb: reset values");
    expect_read(8'h00, 2'd0, 32'h50444501);
    expect_read(8'h01, 2'd0, 32'h0000005A);
    expect_read(8'h03, 2'd0, 32'd0);
    for (int r = 0; r < 16; r++) begin
      expect_read(8'h10 + 8'(r), 2'd0, r == 15 ? 32'd0 : T1_RESET);
      expect_read(8'h20 + 8'(r), 2'd0, r == 15 ? 32'd0 : T1_RESET);
    end

    // Next thresholds, read-only and unlisted addresses
    $display("cfg_regs_tb: writes, read-only and unlisted addresses");
    for (int r = 0; r < 16; r++) begin
      expect_write(8'h10 + 8'(r), 32'h1000 * r + 7, 2'd0);
    end
    for (int r = 0; r < 16; r++) begin
      expect_read(8'h10 + 8'(r), 2'd0, 32'h1000 * r + 7);
      expect_read(8'h20 + 8'(r), 2'd0, r == 15 ? 32'd0 : T1_RESET);
    end
    foreach (read_only[i]) begin
      expect_write(read_only[i], 32'hFFFFFFFF, 2'd2);
    end
    foreach (unlisted[i]) begin
      expect_write(unlisted[i], 32'h1, 2'd2);
      expect_read(unlisted[i], 2'd2, 32'd0);
    end
    expect_read(8'h02, 2'd0, 32'd0);
    expect_read(8'h04, 2'd0, 32'd0);
    expect_read(8'h00, 2'd0, 32'h50444501);
    expect_read(8'h20, 2'd0, T1_RESET);

    // Commit takes effect only when the distributor takes it
    $display("cfg_regs_tb: commit");
    pulse_commit();
    expect_read(8'h20, 2'd0, T1_RESET);
    expect_write(8'h02, 32'd0, 2'd0);
    expect_read(8'h01, 2'd0, 32'h0000005A);
    expect_write(8'h02, 32'd1, 2'd0);
    expect_read(8'h01, 2'd0, 32'h0000025A);
    if (!commit_pending) begin
      fail("commit_pending low after COMMIT");
    end
    expect_read(8'h2F, 2'd0, 32'd0);
    pulse_commit();
    for (int r = 0; r < 16; r++) begin
      expect_read(8'h20 + 8'(r), 2'd0, 32'h1000 * r + 7);
      threshold_index = 4'(r);
      #0.1;
      if (threshold_value != 32'h1000 * r + 7) begin
        fail($sformatf("threshold %0d on the slice bus is %h", r, threshold_value));
      end
    end
    expect_read(8'h01, 2'd0, 32'h0000005A);

    // FRAMING and DETECTIONS
    $display("cfg_regs_tb: FRAMING and DETECTIONS");
    pulse_framing();
    expect_read(8'h01, 2'd0, 32'h0000015A);
    expect_write(8'h04, 32'd0, 2'd0);
    expect_read(8'h01, 2'd0, 32'h0000015A);
    expect_write(8'h04, 32'd1, 2'd0);
    expect_read(8'h01, 2'd0, 32'h0000005A);
    pulse_detections(37);
    expect_read(8'h03, 2'd0, 32'd37);

    // A core reset returns every register to its reset value
    $display("cfg_regs_tb: core reset");
    core_reset(4);
    repeat (3) @(posedge clk);
    expect_read(8'h03, 2'd0, 32'd0);
    expect_read(8'h15, 2'd0, T1_RESET);
    expect_read(8'h25, 2'd0, T1_RESET);

    // A write cut by a core reset at any point is done before the reset or not at all, never after it
    $display("cfg_regs_tb: core reset during a write");
    foreach (reset_lengths[i]) begin
      int length;
      int refusals;
      length   = reset_lengths[i];
      refusals = 0;
      for (int offset = 0; offset < 40; offset++) begin
        fork
          access(1'b1, 8'h1F, 32'h12345678);
          begin
            #(13.3 + 0.5 * offset);
            core_reset(length);
          end
        join
        repeat (4) @(posedge clk);
        if (status == 2'd1) begin
          refusals++;
        end else if (status != 2'd0) begin
          fail($sformatf("status %0d after a write cut by a reset", status));
        end
        expect_read(8'h1F, 2'd0, 32'd0);
      end
      $display("cfg_regs_tb: reset of %0d cycles, %0d of 40 writes answered with status 1", length, refusals);
      if (refusals == 0) begin
        fail("no write was caught by the reset before it was done");
      end
    end

    // A request raised through a core reset is refused, then the next one works
    $display("cfg_regs_tb: request raised across a core reset");
    @(posedge clk);
    rst_n        <= 1'b0;
    ring_write   = 1'b1;
    ring_addr    = 8'h11;
    ring_wdata   = 32'h0000CAFE;
    #20;
    ring_request = 1'b1;
    #50;
    rst_n        <= 1'b1;
    #50;
    if (!core_refuse || core_ack) begin
      fail("a request held through a core reset was not refused");
    end
    ring_request = 1'b0;
    #50;
    if (core_refuse) begin
      fail("refuse did not fall");
    end
    expect_read(8'h11, 2'd0, T1_RESET);
    expect_write(8'h11, 32'h0000BEEF, 2'd0);
    expect_read(8'h11, 2'd0, 32'h0000BEEF);

    // A ring reset during a raised request: the core ignores it until it falls
    $display("cfg_regs_tb: ring reset during a request");
    for (int offset = 0; offset < 12; offset++) begin
      #3.3;
      ring_write   = 1'b1;
      ring_addr    = 8'h12;
      ring_wdata   = 32'h1000 + 32'(offset);
      #10;
      ring_request = 1'b1;
      #(0.5 * offset);
      ring_down    = 1'b1;
      ring_request = 1'b0;
      #30;
      if (core_ack || core_refuse) begin
        fail("answer raised while the ring is in reset");
      end
      ring_down = 1'b0;
      #30;
      access(1'b0, 8'h12, 32'd0);
      if (status != 2'd0 || (value != 32'h1000 + 32'(offset) && value != (offset == 0 ? T1_RESET : 32'h1000 + 32'(offset - 1)))) begin
        fail($sformatf("after a ring reset register 12 holds %h", value));
      end
      expect_write(8'h12, 32'h1000 + 32'(offset), 2'd0);
    end

    $display("cfg_regs_tb: %0d errors", errors);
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
