// Gradient and bin testbench

`timescale 1ns / 1ps

module grad_bin_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  logic         neighbourhood_valid = 1'b0;
  logic         neighbourhood_pair = 1'b0;
  logic         neighbourhood_last = 1'b0;
  logic [47:0]  neighbourhood_up = '0;
  logic [47:0]  neighbourhood_center = '0;
  logic [47:0]  neighbourhood_down = '0;
  logic         bin_valid;
  logic         bin_last;
  logic [15:0]  bin_select;
  logic [17:0]  bin_magnitude;

  grad_bin u_grad_bin (
    .clk           (clk),
    .rst_n         (rst_n),
    .neighbourhood_valid  (neighbourhood_valid),
    .neighbourhood_pair   (neighbourhood_pair),
    .neighbourhood_last   (neighbourhood_last),
    .neighbourhood_up     (neighbourhood_up),
    .neighbourhood_center (neighbourhood_center),
    .neighbourhood_down   (neighbourhood_down),
    .bin_valid     (bin_valid),
    .bin_last      (bin_last),
    .bin_select    (bin_select),
    .bin_magnitude (bin_magnitude)
  );

  // Expected results in issue order
  typedef struct packed {
    logic [2:0] bin0;
    logic [8:0] magnitude0;
    logic [2:0] bin1;
    logic [8:0] magnitude1;
    logic       last;
  } result_t;

  result_t expected [$];
  int      errors = 0;
  int      checked = 0;
  int      bin_count [8];

  // Reference bin and magnitude from the plan's integer compares
  function automatic logic [11:0] reference(int gx, int gy);
    int ax;
    int ay;
    int sector;
    int bin;
    if (gy < 0 || (gy == 0 && gx < 0)) begin
      gx = -gx;
      gy = -gy;
    end
    ax = (gx < 0) ? -gx : gx;
    ay = gy;
    if (256 * ay < 106 * ax) begin
      sector = 0;
    end else if (ay < ax) begin
      sector = 1;
    end else if (256 * ay < 618 * ax) begin
      sector = 2;
    end else begin
      sector = 3;
    end
    bin = (gx >= 0) ? sector : 7 - sector;
    return {3'(bin), 9'(ax + ay)};
  endfunction

  // Place two gradients in the lanes of one pixel pair
  task automatic drive(int gx0, int gy0, int gx1, int gy1, logic pair, logic last);
    int c;
    logic [11:0] ref0;
    logic [11:0] ref1;
    c = pair ? 3 : 1;
    neighbourhood_up = {6{8'($urandom)}};
    neighbourhood_center = {6{8'($urandom)}};
    neighbourhood_down = {6{8'($urandom)}};
    neighbourhood_center[8 * (c - 1) +: 8] = (gx0 < 0) ? 8'(-gx0) : 8'd0;
    neighbourhood_center[8 * (c + 1) +: 8] = (gx0 < 0) ? 8'd0 : 8'(gx0);
    neighbourhood_center[8 * c +: 8] = (gx1 < 0) ? 8'(-gx1) : 8'd0;
    neighbourhood_center[8 * (c + 2) +: 8] = (gx1 < 0) ? 8'd0 : 8'(gx1);
    neighbourhood_up[8 * c +: 8] = (gy0 < 0) ? 8'(-gy0) : 8'd0;
    neighbourhood_down[8 * c +: 8] = (gy0 < 0) ? 8'd0 : 8'(gy0);
    neighbourhood_up[8 * (c + 1) +: 8] = (gy1 < 0) ? 8'(-gy1) : 8'd0;
    neighbourhood_down[8 * (c + 1) +: 8] = (gy1 < 0) ? 8'd0 : 8'(gy1);
    neighbourhood_valid = 1'b1;
    neighbourhood_pair = pair;
    neighbourhood_last = last;
    ref0 = reference(gx0, gy0);
    ref1 = reference(gx1, gy1);
    expected.push_back('{ref0[11:9], ref0[8:0], ref1[11:9], ref1[8:0], last});
    @(posedge clk);
    #0.1;
  endtask

  // Check the outputs four cycles after the inputs
  always @(posedge clk) begin
    result_t want;
    if (rst_n && bin_valid) begin
      want = expected.pop_front();
      if (bin_select !== {8'd1 << want.bin1, 8'd1 << want.bin0}
          || bin_magnitude !== {want.magnitude1, want.magnitude0}
          || bin_last !== want.last) begin
        if (errors < 10) begin
          $display("ERROR: result %0d got bins %b %b magnitudes %0d %0d, expected %0d %0d and %0d %0d",
                   checked, bin_select[7:0], bin_select[15:8], bin_magnitude[8:0], bin_magnitude[17:9],
                   want.bin0, want.bin1, want.magnitude0, want.magnitude1);
        end
        errors += 1;
      end
      for (int b = 0; b < 8; b++) begin
        bin_count[b] += bin_select[b];
      end
      checked += 1;
    end
  end

  initial begin
    int gx;
    int total;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;

    // Cover every gradient pair, two a cycle, alternating the pixel pair
    $display("grad_bin: all gx and gy from -255 to 255");
    total = 0;
    for (int gy = -255; gy <= 255; gy++) begin
      for (gx = -255; gx <= 254; gx += 2) begin
        drive(gx, gy, gx + 1, gy, total[0], total % 5 == 0);
        total += 1;
      end
      drive(255, gy, 255, -gy, total[0], 1'b0);
      total += 1;
      if ((gy + 256) % 128 == 0) begin
        $display("grad_bin: gy up to %0d, %0d pairs checked", gy, checked);
      end
    end

    // Leave gaps in the input
    neighbourhood_valid = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    for (int n = 0; n < 2000; n++) begin
      if ($urandom_range(1) == 0) begin
        neighbourhood_valid = 1'b0;
        @(posedge clk);
        #0.1;
      end else begin
        drive($urandom_range(510) - 255, $urandom_range(510) - 255, $urandom_range(510) - 255,
              $urandom_range(510) - 255, 1'($urandom), 1'($urandom));
      end
    end
    neighbourhood_valid = 1'b0;
    repeat (10) @(posedge clk);

    $display("grad_bin: %0d pairs checked, bins 0 to 7 seen %0d %0d %0d %0d %0d %0d %0d %0d", checked,
             bin_count[0], bin_count[1], bin_count[2], bin_count[3], bin_count[4], bin_count[5], bin_count[6],
             bin_count[7]);
    if (expected.size() != 0) begin
      $display("ERROR: %0d results missing", expected.size());
      errors += 1;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
