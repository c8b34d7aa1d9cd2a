// Slice clock gates

module slice_clock (
  input  logic       clk,
  input  logic       port_rst_n,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] send_now,
  input  logic [7:0] send_dist,
  input  logic [7:0] send_mid,
  input  logic [7:0] busy,
  output logic [7:0] busy_q,
  output logic [7:0] slice_idle,
  output logic [7:0] slice_clk
);

  logic [7:0] after_input;
  logic [7:0] after_write;
  logic [7:0] after_busy;
  logic [7:0] enable;

  // Follow each word past the slice input register until busy covers it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_input <= 8'd0;
      after_write <= 8'd0;
      after_busy  <= 8'd0;
      busy_q      <= 8'd0;
    end else begin
      after_input <= send_mid;
      after_write <= after_input;
      after_busy  <= after_write;
      busy_q      <= busy;
    end
  end

  // Register idle from the terms that the next cycle will hold
  // Only the registered busy is used, because the farthest slice is most of the strip away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_idle <= 8'd0;
    end else begin
      slice_idle <= ~(send_now | send_dist | send_mid | after_input | after_write | after_busy | busy_q);
    end
  end

  // Enable one cycle ahead of the distributor register, and through the slice reset
  // The enable is registered so that the gate sees a clean flip-flop output at the root.
  always_ff @(posedge clk) begin
    enable <= {8{!port_rst_n}} | send_now | send_dist | send_mid | after_input | after_write | after_busy | busy_q;
  end

  for (genvar k = 0; k < 8; k++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[k]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[k])
    );
  end

endmodule
