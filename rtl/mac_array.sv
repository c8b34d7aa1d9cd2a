// Lane array, adder tree and window accumulator

module mac_array #(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Stage-1 weight loads
  input  logic                    w1_write_valid,
  input  logic                    w1_write_macro,
  input  logic [7:0]              w1_write_address,
  input  logic [63:0]             w1_write_data,

  // Stage-1 windows
  input  logic                    stage1_valid,
  input  logic [6:0]              stage1_position,
  input  logic [255:0]            stage1_values,

  // Stage-2 lane operands
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES*8-1:0]      lane_first,
  input  logic [LANES*8-1:0]      lane_second,
  input  logic [LANES*4-1:0]      lane_weight,
  input  logic                    window_done,

  // Window sums
  output logic                    sum_valid,
  output logic                    sum_stage,
  output logic signed [29:0]      window_sum
);

  localparam int STAGE1_LANES = (LANES < 16) ? LANES : 16;
  localparam int CHUNKS = (32 + STAGE1_LANES - 1) / STAGE1_LANES;
  localparam int PRODUCT_WIDTH = 20;
  localparam int SUM_WIDTH = 30;

  // Count the rows left after some levels of 3:2 compression
  function automatic int rows_after(input int operands, input int levels);
    int count;
    count = operands;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(input int operands);
    int depth;
    depth = 0;
    while (rows_after(operands, depth) > 2) begin
      depth = depth + 1;
    end
    return depth;
  endfunction

  localparam int TREE_LEVELS = tree_depth(LANES);

  // Stage-1 weight macros
  // Word 2b + h of macro g holds w1[b][16g + 8h + k] in byte k.
  logic        second_read;
  logic [6:0]  second_position;
  logic        first_arrived;
  logic        second_arrived;
  logic [7:0]  weight_address;
  logic [127:0] weight_read;

  assign weight_address = w1_write_valid ? w1_write_address :
                          stage1_valid   ? {stage1_position, 1'b0} :
                                           {second_position, 1'b1};

  for (genvar macro_number = 0; macro_number < 2; macro_number++) begin : g_weights
    logic selected;

    assign selected = w1_write_valid & (w1_write_macro == 1'(macro_number));

    sram_256x64 u_weights (
      .clk        (clk),
      .enable     (stage1_valid | second_read | selected),
      .write      (selected),
      .address    (weight_address),
      .write_data (w1_write_data),
      .read_data  (weight_read[64*macro_number +: 64])
    );
  end

  // Sequence the two reads of a window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_read    <= 1'b0;
      first_arrived  <= 1'b0;
      second_arrived <= 1'b0;
    end else begin
      second_read    <= stage1_valid;
      first_arrived  <= stage1_valid;
      second_arrived <= second_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid)
      second_position <= stage1_position;
  end

  // Register both reads before they fan out
  // Read 0 gives w1[b][0..7] and w1[b][16..23], read 1 gives w1[b][8..15] and w1[b][24..31].
  logic [127:0] first_weights;
  logic [127:0] second_weights;

  always_ff @(posedge clk) begin
    if (first_arrived)
      first_weights <= weight_read;
    if (second_arrived)
      second_weights <= weight_read;
  end

  // Track the chunks of a window
  // Chunk j runs two cycles after the window's first read plus j.
  logic [CHUNKS-1:0] chunk_active;
  logic [CHUNKS-1:0] chunk_later;

  assign chunk_active = {chunk_later[CHUNKS-1:1], second_arrived};

  always_ff @(posedge clk) begin
    if (!rst_n)
      chunk_later <= '0;
    else
      chunk_later <= {chunk_active[CHUNKS-2:0], 1'b0};
  end

  // Track stage-2 windows
  logic stage2_active;
  logic stage2_open;

  assign stage2_active = (|lane_valid) | window_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_open <= 1'b0;
    else if (stage2_active)
      stage2_open <= !window_done;
  end

  // Tokens that follow the lanes
  logic token_valid [4];
  logic token_stage [4];
  logic token_first [4];
  logic token_last  [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        token_valid[stage] <= 1'b0;
      end
    end else begin
      token_valid[0] <= stage2_active | (|chunk_active);
      for (int stage = 1; stage < 4; stage++) begin
        token_valid[stage] <= token_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    token_stage[0] <= stage2_active;
    token_first[0] <= stage2_active ? !stage2_open : chunk_active[0];
    token_last[0]  <= stage2_active ? window_done : chunk_active[CHUNKS-1];
    for (int stage = 1; stage < 4; stage++) begin
      token_stage[stage] <= token_stage[stage-1];
      token_first[stage] <= token_first[stage-1];
      token_last[stage]  <= token_last[stage-1];
    end
  end

  // Lanes
  logic signed [PRODUCT_WIDTH-1:0] products [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0]                     value_in;
    logic signed [11:0]             factor_in;
    logic [7:0]                     value;
    logic signed [11:0]             factor;
    logic [PRODUCT_WIDTH-1:0]       partial [8];
    logic [PRODUCT_WIDTH-1:0]       level1 [6];
    logic [PRODUCT_WIDTH-1:0]       level2 [4];
    logic [PRODUCT_WIDTH-1:0]       level3 [3];
    logic [PRODUCT_WIDTH-1:0]       save_sum;
    logic [PRODUCT_WIDTH-1:0]       save_carry;
    logic [PRODUCT_WIDTH-1:0]       saved_sum;
    logic [PRODUCT_WIDTH-1:0]       saved_carry;

    // Map the stage-1 positions of this lane
    logic [7:0] chunk_value  [CHUNKS];
    logic [7:0] chunk_weight [CHUNKS];
    logic       chunk_used   [CHUNKS];

    for (genvar j = 0; j < CHUNKS; j++) begin : g_position
      localparam int POSITION = j * STAGE1_LANES + lane;
      localparam int READ_INDEX = POSITION / 16;
      localparam int BYTE_INDEX = POSITION % 16;
      localparam int VALUE_INDEX = (BYTE_INDEX < 8) ? 8 * READ_INDEX + BYTE_INDEX : 8 * READ_INDEX + BYTE_INDEX + 8;

      if (lane < STAGE1_LANES && POSITION < 32) begin : g_used
        assign chunk_value[j]  = stage1_values[8*VALUE_INDEX +: 8];
        assign chunk_weight[j] = (READ_INDEX == 0) ? first_weights[8*BYTE_INDEX +: 8] : second_weights[8*BYTE_INDEX +: 8];
        assign chunk_used[j]   = 1'b1;
      end else begin : g_unused
        assign chunk_value[j]  = 8'd0;
        assign chunk_weight[j] = 8'd0;
        assign chunk_used[j]   = 1'b0;
      end
    end

    // Select the operands of this lane
    always_comb begin
      value_in  = 8'd0;
      factor_in = 12'sd0;
      if (stage2_active) begin
        if (lane_valid[lane]) begin
          value_in  = lane_first[8*lane +: 8];
          factor_in = $signed({1'b0, lane_second[8*lane +: 8]}) * $signed(lane_weight[4*lane +: 4]);
        end
      end else begin
        for (int j = 0; j < CHUNKS; j++) begin
          if (chunk_active[j] && chunk_used[j]) begin
            value_in  = chunk_value[j];
            factor_in = 12'($signed(chunk_weight[j]));
          end
        end
      end
    end

    // Stage A: operands and h_j x w2
    always_ff @(posedge clk) begin
      value  <= value_in;
      factor <= factor_in;
    end

    // Stage B: value x factor in carry-save form
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_partial
      assign partial[bit_index] = value[bit_index] ? (PRODUCT_WIDTH'(factor) << bit_index) : '0;
    end

    assign level1[0] = partial[0] ^ partial[1] ^ partial[2];
    assign level1[1] = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    assign level1[2] = partial[3] ^ partial[4] ^ partial[5];
    assign level1[3] = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;
    assign level1[4] = partial[6];
    assign level1[5] = partial[7];

    assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
    assign level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
    assign level2[3] = ((level1[3] & level1[4]) | (level1[3] & level1[5]) | (level1[4] & level1[5])) << 1;

    assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
    assign level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    assign level3[2] = level2[3];

    assign save_sum   = level3[0] ^ level3[1] ^ level3[2];
    assign save_carry = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;

    always_ff @(posedge clk) begin
      saved_sum   <= save_sum;
      saved_carry <= save_carry;
    end

    // Stage C: final add
    always_ff @(posedge clk) begin
      products[lane] <= saved_sum + saved_carry;
    end
  end

  // Adder tree, 3:2 compressors down to two rows
  logic [SUM_WIDTH-1:0] tree_rows [TREE_LEVELS+1][LANES] /* verilator split_var */;
  logic [SUM_WIDTH-1:0] tree_sum;
  logic [SUM_WIDTH-1:0] tree_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tree_input
    assign tree_rows[0][lane] = SUM_WIDTH'(products[lane]);
  end

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_tree
    localparam int COUNT = rows_after(LANES, level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(LANES, level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [SUM_WIDTH-1:0] a;
      logic [SUM_WIDTH-1:0] b;
      logic [SUM_WIDTH-1:0] c;
      assign a = tree_rows[level][3*group];
      assign b = tree_rows[level][3*group+1];
      assign c = tree_rows[level][3*group+2];
      assign tree_rows[level+1][2*group]   = a ^ b ^ c;
      assign tree_rows[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 0; row < COUNT % 3; row++) begin : g_pass
      assign tree_rows[level+1][2*GROUPS+row] = tree_rows[level][3*GROUPS+row];
    end

    for (genvar row = NEXT; row < LANES; row++) begin : g_unused
      assign tree_rows[level+1][row] = '0;
    end
  end

  always_ff @(posedge clk) begin
    tree_sum   <= tree_rows[TREE_LEVELS][0];
    tree_carry <= (rows_after(LANES, TREE_LEVELS) > 1) ? tree_rows[TREE_LEVELS][1] : '0;
  end

  // Accumulate the window
  always_ff @(posedge clk) begin
    if (token_valid[3])
      window_sum <= (token_first[3] ? SUM_WIDTH'(0) : window_sum) + tree_sum + tree_carry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_stage <= 1'b0;
    end else begin
      sum_valid <= token_valid[3] & token_last[3];
      sum_stage <= token_stage[3];
    end
  end

  // Enable the checks once the reset has been seen
  // From a random initial state rst_n itself is random until the reset synchroniser has been flushed.
  // The register feeds the assertions alone, so synthesis drops it and the netlist does not change.
  logic reset_seen = 1'b0;
  logic check_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  assign check_enable = reset_seen && rst_n;

  // Check that stage-1 chunks and stage-2 passes never meet
  always_ff @(posedge clk) begin
    assert (!(check_enable && stage2_active && (|chunk_active)));
  end

endmodule
