// Gradient, orientation bin and magnitude

module grad_bin (
  input  logic         clk,
  input  logic         rst_n,

  // Neighbourhood of one pixel pair
  input  logic         neighbourhood_valid,
  input  logic         neighbourhood_pair,
  input  logic         neighbourhood_last,
  input  logic [47:0]  neighbourhood_up,
  input  logic [47:0]  neighbourhood_center,
  input  logic [47:0]  neighbourhood_down,

  // Bin and magnitude of each pixel of the pair
  output logic         bin_valid,
  output logic         bin_last,
  output logic [15:0]  bin_select,
  output logic [17:0]  bin_magnitude
);

  // Pipeline flags
  logic [3:0]  stage_valid;
  logic [3:0]  stage_last;

  // Gradients
  logic signed [8:0] gradient_x [2];
  logic signed [8:0] gradient_y [2];

  // Folded components
  logic [7:0]  absolute_x [2];
  logic [7:0]  absolute_y [2];
  logic        negative [2];

  // Keep the flags in step with the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], neighbourhood_valid};
      stage_last <= {stage_last[2:0], neighbourhood_valid && neighbourhood_last};
    end
  end

  assign bin_valid = stage_valid[3];
  assign bin_last = stage_last[3];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0]  left;
    logic [7:0]  right;
    logic [7:0]  up;
    logic [7:0]  down;
    logic [15:0] scaled_y;
    logic [17:0] low_bound;
    logic [17:0] high_bound;
    logic [3:0]  sector;

    // Pick the lane's pixel, column 2 x pair + lane + 1 of the neighbourhood
    always_ff @(posedge clk) begin
      if (neighbourhood_pair) begin
        left <= neighbourhood_center[8 * (lane + 2) +: 8];
        right <= neighbourhood_center[8 * (lane + 4) +: 8];
        up <= neighbourhood_up[8 * (lane + 3) +: 8];
        down <= neighbourhood_down[8 * (lane + 3) +: 8];
      end else begin
        left <= neighbourhood_center[8 * lane +: 8];
        right <= neighbourhood_center[8 * (lane + 2) +: 8];
        up <= neighbourhood_up[8 * (lane + 1) +: 8];
        down <= neighbourhood_down[8 * (lane + 1) +: 8];
      end
    end

    // Take the central differences
    always_ff @(posedge clk) begin
      gradient_x[lane] <= $signed({1'b0, right}) - $signed({1'b0, left});
      gradient_y[lane] <= $signed({1'b0, down}) - $signed({1'b0, up});
    end

    // Fold into 0 to 180 degrees
    // Negating both components leaves the magnitudes and flips the sign of gx only where gy is not 0.
    always_ff @(posedge clk) begin
      absolute_x[lane] <= gradient_x[lane][8] ? 8'(-gradient_x[lane]) : gradient_x[lane][7:0];
      absolute_y[lane] <= gradient_y[lane][8] ? 8'(-gradient_y[lane]) : gradient_y[lane][7:0];
      negative[lane] <= (gradient_y[lane] > 0 && gradient_x[lane] < 0)
                     || (gradient_y[lane] < 0 && gradient_x[lane] > 0);
    end

    // Compare against tan(22.5), tan(45) and tan(67.5) in 8 fraction bits
    assign scaled_y = {absolute_y[lane], 8'd0};
    assign low_bound = 18'(absolute_x[lane]) * 18'd106;
    assign high_bound = 18'(absolute_x[lane]) * 18'd618;

    always_comb begin
      if ({2'b00, scaled_y} < low_bound) begin
        sector = 4'b0001;
      end else if (absolute_y[lane] < absolute_x[lane]) begin
        sector = 4'b0010;
      end else if ({2'b00, scaled_y} < high_bound) begin
        sector = 4'b0100;
      end else begin
        sector = 4'b1000;
      end
    end

    // Register the bin, one-hot, and the magnitude
    // Bins 0 to 3 are the sectors where gx >= 0, bins 7 to 4 the same sectors where gx < 0.
    always_ff @(posedge clk) begin
      bin_select[8 * lane +: 8] <= negative[lane] ? {sector[0], sector[1], sector[2], sector[3], 4'b0000}
                                                  : {4'b0000, sector};
      bin_magnitude[9 * lane +: 9] <= {1'b0, absolute_x[lane]} + {1'b0, absolute_y[lane]};
    end
  end

endmodule
