// Block values, mask and reciprocal

module block_stats (
  input  logic          clk,
  input  logic          rst_n,

  // Lower cells from the cell histograms
  output logic          cells_ready,
  input  logic          cells_load,
  input  logic [127:0]  cells_lower,
  input  logic [6:0]    cells_column,
  input  logic [8:0]    cells_row,
  input  logic          cells_last,

  // Upper cells from the stored cell row
  input  logic [1:0]    store_valid,
  input  logic [63:0]   store_left,
  input  logic [63:0]   store_right,

  // Block stream
  output logic          block_valid,
  input  logic          block_ready,
  output logic [255:0]  block_values,
  output logic [31:0]   block_mask,
  output logic [16:0]   block_recip,
  output logic [4:0]    block_exponent,
  output logic [6:0]    block_column,
  output logic [8:0]    block_row,
  output logic          block_last
);

  typedef enum logic [2:0] {
    EMPTY,
    LOAD,
    SUM,
    NORMALIZE,
    SCALE,
    NEWTON,
    FULL
  } state_t;

  localparam logic [16:0] FIRST_OFFSET = 17'd92521;
  localparam logic [15:0] FIRST_SLOPE = 16'd61681;

  state_t      state;
  logic [1:0]  upper_loaded;
  logic [5:0]  sum_count;
  logic [7:0]  sum_value;
  logic [2:0]  square_pending;
  logic [12:0] total;
  logic [20:0] square_sum;
  logic [4:0]  exponent;
  logic [15:0] mantissa;
  logic [35:0] shifted;

  // Shared 8 x 16 multiplier, two register stages
  logic [7:0]  operand_byte;
  logic [15:0] operand_word;
  logic [19:0] partial_low;
  logic [19:0] partial_upper;
  logic [23:0] partial;
  logic [23:0] partial_high;
  logic [31:0] product;

  // Newton iteration
  logic [2:0]  step;
  logic [2:0]  cycle;
  logic [15:0] estimate;
  logic [15:0] correction;
  logic [15:0] factor_a;
  logic [15:0] factor_b;

  // Block values, four cells of eight bins
  always_ff @(posedge clk) begin
    if (cells_load) begin
      block_values[255:128] <= cells_lower;
      block_column <= cells_column;
      block_row <= cells_row;
      block_last <= cells_last;
    end
    if (state == LOAD && store_valid[0]) begin
      block_values[63:0] <= store_left;
    end
    if (state == LOAD && store_valid[1]) begin
      block_values[127:64] <= store_right;
    end
  end

  assign cells_ready = (state == EMPTY);
  assign block_valid = (state == FULL);

  // Sequence the sums, the normalization and five multiplications
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
      upper_loaded <= '0;
      sum_count <= '0;
      square_pending <= '0;
      step <= '0;
      cycle <= '0;
    end else begin
      square_pending <= {square_pending[1:0], state == SUM && !sum_count[5]};
      case (state)
        EMPTY: begin
          if (cells_load) begin
            state <= LOAD;
            upper_loaded <= '0;
          end
        end
        LOAD: begin
          upper_loaded <= upper_loaded | store_valid;
          if ((upper_loaded | store_valid) == 2'b11) begin
            state <= SUM;
            sum_count <= '0;
          end
        end
        SUM: begin
          if (!sum_count[5]) begin
            sum_count <= sum_count + 6'd1;
          end else if (square_pending == 3'b000) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          state <= SCALE;
        end
        SCALE: begin
          if (square_sum == 21'd0) begin
            state <= FULL;
          end else begin
            state <= NEWTON;
          end
          step <= '0;
          cycle <= '0;
        end
        NEWTON: begin
          if (cycle != 3'd5) begin
            cycle <= cycle + 3'd1;
          end else begin
            cycle <= '0;
            step <= step + 3'd1;
            if (step == 3'd4) begin
              state <= FULL;
            end
          end
        end
        default: begin
          if (block_ready) begin
            state <= EMPTY;
          end
        end
      endcase
    end
  end

  // Walk through the 32 values, one a cycle
  always_comb begin
    sum_value = block_values[7:0];
    for (int v = 0; v < 32; v++) begin
      if (sum_count[4:0] == 5'(v)) begin
        sum_value = block_values[8 * v +: 8];
      end
    end
  end

  // Add the values and their squares
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      total <= '0;
      square_sum <= '0;
    end
    if (square_pending[0]) begin
      total <= total + {5'd0, operand_byte};
    end
    if (square_pending[2]) begin
      square_sum <= square_sum + {5'd0, partial[15:0]};
    end
  end

  // Mark the values above the block mean, 32 h > T
  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      for (int v = 0; v < 32; v++) begin
        block_mask[v] <= (block_values[8 * v +: 8] > total[12:5]);
      end
    end
  end

  // Find e = floor(log2 Q) and scale Q to a 16-bit mantissa
  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      exponent <= '0;
      for (int b = 1; b < 21; b++) begin
        if (square_sum[b]) begin
          exponent <= 5'(b);
        end
      end
    end
  end

  assign shifted = {square_sum, 15'd0} >> exponent;

  always_ff @(posedge clk) begin
    if (state == SCALE) begin
      mantissa <= shifted[15:0];
    end
  end

  // Pick the factors of each multiplication
  // Step 0: m x 61681, 1: m x X0, 2: D1 x X0, 3: m x X1, 4: D2 x X1.
  always_comb begin
    case (step)
      3'd0: begin
        factor_a = mantissa;
        factor_b = FIRST_SLOPE;
      end
      3'd1, 3'd3: begin
        factor_a = mantissa;
        factor_b = estimate;
      end
      default: begin
        factor_a = correction;
        factor_b = estimate;
      end
    endcase
  end

  // Load the multiplier, upper byte first, or a value to square
  always_ff @(posedge clk) begin
    if (state == SUM) begin
      operand_byte <= sum_value;
      operand_word <= {8'd0, sum_value};
    end else if (state == NEWTON && cycle == 3'd0) begin
      operand_byte <= factor_a[15:8];
      operand_word <= factor_b;
    end else if (state == NEWTON && cycle == 3'd1) begin
      operand_byte <= factor_a[7:0];
    end
  end

  // Multiply one byte a cycle in two nibbles, then join the two bytes
  always_ff @(posedge clk) begin
    partial_low <= operand_byte[3:0] * operand_word;
    partial_upper <= operand_byte[7:4] * operand_word;
    partial <= {4'd0, partial_low} + {partial_upper, 4'd0};
    partial_high <= partial;
    product <= {partial_high, 8'd0} + {8'd0, partial};
  end

  // Finish each step from the full product
  // The products stay below 2^32 and D1 and D2 below 2^16 for every mantissa.
  always_ff @(posedge clk) begin
    if (state == NEWTON && cycle == 3'd5) begin
      case (step)
        3'd0: begin
          estimate <= 16'(FIRST_OFFSET - {1'b0, product[31:16]});
        end
        3'd1, 3'd3: begin
          correction <= 16'(17'h10000 - {1'b0, product[31:16]});
        end
        3'd2: begin
          estimate <= product[30:15];
        end
        default: begin
          block_recip <= {1'b0, product[30:15]};
        end
      endcase
    end
    if (state == SCALE && square_sum == 21'd0) begin
      block_recip <= '0;
    end
  end

  assign block_exponent = exponent;

endmodule
