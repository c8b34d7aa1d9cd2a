// Stage-2 weight banks and their arbiter

module bank_arb #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Passes from the pair generator
  input  logic                 pass_valid,
  output logic                 pass_taken,
  input  logic                 pass_last,
  input  logic [7:0]           pass_word_base,
  input  logic [LANES-1:0]     pass_lane_valid,
  input  logic [LANES*8-1:0]   pass_first,
  input  logic [LANES*8-1:0]   pass_second,
  input  logic [LANES*4-1:0]   pass_bank,
  input  logic [LANES*3-1:0]   pass_word_offset,
  input  logic [LANES*4-1:0]   pass_nibble,

  // Weight loads
  input  logic                 bank_load_valid,
  input  logic [11:0]          bank_load_index,
  input  logic [63:0]          bank_load_data,

  // Lanes
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES*8-1:0]   lane_first,
  output logic [LANES*8-1:0]   lane_second,
  output logic [LANES*4-1:0]   lane_weight,
  output logic                 window_done
);

  localparam int BANKS   = 10;
  localparam int OFFSETS = 5;

  if (LANES < 12 || LANES > 24) begin : g_lanes_check
    $error("bank_arb: LANES must lie in 12 to 24");
  end

  // ---------------------------------------------------------------------------
  // Grant: every bank reads the same word row, lowest first, and each lane in that row is served

  // Word offsets never fall with the lane number, so lane 0 holds the pass's first row
  logic [OFFSETS-1:0] lane_offset_hot [LANES];
  logic [OFFSETS-1:0] rows_present;
  logic               pass_fresh;
  logic [OFFSETS-1:0] rows_remaining;
  logic [2:0]         row_offset;
  logic [7:0]         row_word;
  logic [OFFSETS-1:0] row_hot;
  logic [OFFSETS-1:0] row_map [BANKS];
  logic [OFFSETS-1:0] use_map [BANKS];
  logic [7:0]         row_words [OFFSETS];
  logic [7:0]         first_word;
  logic [7:0]         next_word;
  logic [2:0]         current_offset;
  logic [OFFSETS-1:0] current_hot;
  logic [OFFSETS-1:0] rows_left;
  logic [OFFSETS-1:0] next_hot;
  logic [2:0]         next_offset;
  logic [7:0]         read_address;
  logic [LANES-1:0]   grant;
  logic [BANKS-1:0]   row_read;
  logic [BANKS-1:0]   bank_read;

  // Find the rows of the pass and the row served this cycle
  always_comb begin
    rows_present = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < OFFSETS; g++) begin
        lane_offset_hot[l][g] = pass_word_offset[l*3 +: 3] == 3'(g);
      end
      rows_present = rows_present | (pass_lane_valid[l] ? lane_offset_hot[l] : '0);
    end
    current_offset = pass_fresh ? pass_word_offset[2:0] : row_offset;
    for (int g = 0; g < OFFSETS; g++) begin
      current_hot[g] = current_offset == 3'(g);
    end
    rows_left   = (pass_fresh ? rows_present : rows_remaining) & ~current_hot;
    next_hot    = rows_left & (~rows_left + 5'd1);
    next_offset = {next_hot[4], next_hot[3] | next_hot[2], next_hot[3] | next_hot[1]};
  end

  // Pick the word of this row and of the next from precomputed sums
  always_comb begin
    first_word = '0;
    next_word  = '0;
    for (int g = 0; g < OFFSETS; g++) begin
      row_words[g] = pass_word_base + 8'(g);
      first_word   = first_word | (lane_offset_hot[0][g] ? row_words[g] : 8'd0);
      next_word    = next_word | (next_hot[g] ? row_words[g] : 8'd0);
    end
    read_address = pass_fresh ? first_word : row_word;
  end

  // Serve the lanes in this row
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant[l] = pass_valid & pass_lane_valid[l] & (pass_word_offset[l*3 +: 3] == current_offset);
    end
  end

  // Map the rows that each bank must read
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      use_map[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        use_map[k] = use_map[k] | ((pass_lane_valid[l] && pass_bank[l*4 +: 4] == 4'(k)) ? lane_offset_hot[l] : '0);
      end
      row_read[k] = |(row_map[k] & row_hot);
    end
  end

  // Every bank reads the first row of a pass, because which banks it needs is known too late for the bank
  // enables; later rows read only the banks that their lanes use, from the map registered in the first cycle.
  assign bank_read = pass_valid ? (pass_fresh ? '1 : row_read) : '0;

  assign pass_taken = pass_valid & (rows_left == '0);

  // A new pass takes its rows from its lanes in its first cycle, from the registers after that
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_fresh     <= 1'b1;
      rows_remaining <= '0;
    end else begin
      pass_fresh     <= !pass_valid || pass_taken;
      rows_remaining <= rows_left;
    end
  end

  always_ff @(posedge clk) begin
    row_offset <= next_offset;
    row_word   <= next_word;
    row_hot    <= next_hot;
    if (pass_fresh) begin
      for (int k = 0; k < BANKS; k++) begin
        row_map[k] <= use_map[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks

  logic [BANKS-1:0] bank_load;
  logic [63:0]      bank_data [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    // Loads never meet a scored block, so a load simply takes the port
    assign bank_load[k] = bank_load_valid && bank_load_index[11:8] == 4'(k);

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_load[k] | bank_read[k]),
      .write      (bank_load[k]),
      .address    (bank_load[k] ? bank_load_index[7:0] : read_address),
      .write_data (bank_load_data),
      .read_data  (bank_data[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Read stage: lanes wait while the banks read

  logic [LANES-1:0]   read_hit;
  logic               read_done;
  logic [BANKS-1:0]   read_bank;
  logic [LANES*8-1:0] read_first;
  logic [LANES*8-1:0] read_second;
  logic [LANES*4-1:0] read_lane_bank;
  logic [LANES*4-1:0] read_nibble;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hit  <= '0;
      read_done <= 1'b0;
      read_bank <= '0;
    end else begin
      read_hit  <= grant;
      read_done <= pass_taken & pass_last;
      read_bank <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      read_first     <= pass_first;
      read_second    <= pass_second;
      read_lane_bank <= pass_bank;
      read_nibble    <= pass_nibble;
    end
  end

  // ---------------------------------------------------------------------------
  // Data stage: bank words registered before they fan out to the lanes

  logic [63:0]        word [BANKS];
  logic [LANES-1:0]   data_hit;
  logic               data_done;
  logic [LANES*8-1:0] data_first;
  logic [LANES*8-1:0] data_second;
  logic [LANES*4-1:0] data_lane_bank;
  logic [15:0]        data_nibble_hot [LANES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (read_bank[k])
        word[k] <= bank_data[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_hit  <= '0;
      data_done <= 1'b0;
    end else begin
      data_hit  <= read_hit;
      data_done <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_hit != '0) begin
      data_first     <= read_first;
      data_second    <= read_second;
      data_lane_bank <= read_lane_bank;
      for (int l = 0; l < LANES; l++) begin
        for (int x = 0; x < 16; x++) begin
          data_nibble_hot[l][x] <= read_nibble[l*4 +: 4] == 4'(x);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane outputs

  // The nibble select is one-hot from its register, so the crossbar is a plain AND-OR of the bank words
  logic [3:0] weight [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      weight[l] = '0;
      for (int k = 0; k < BANKS; k++) begin
        for (int x = 0; x < 16; x++) begin
          if (data_lane_bank[l*4 +: 4] == 4'(k) && data_nibble_hot[l][x])
            weight[l] = weight[l] | word[k][x*4 +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      window_done <= 1'b0;
    end else begin
      lane_valid  <= data_hit;
      window_done <= data_done;
    end
  end

  always_ff @(posedge clk) begin
    if (data_hit != '0) begin
      lane_first  <= data_first;
      lane_second <= data_second;
      for (int l = 0; l < LANES; l++) begin
        lane_weight[l*4 +: 4] <= weight[l];
      end
    end
  end

endmodule
