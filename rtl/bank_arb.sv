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
  // Word map: which word offsets each bank must read for the pass

  logic [BANKS-1:0]   lane_bank_hot [LANES];
  logic [OFFSETS-1:0] lane_offset_hot [LANES];
  logic [OFFSETS-1:0] pass_map [BANKS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < BANKS; k++) begin
        lane_bank_hot[l][k] = pass_bank[l*4 +: 4] == 4'(k);
      end
      for (int g = 0; g < OFFSETS; g++) begin
        lane_offset_hot[l][g] = pass_word_offset[l*3 +: 3] == 3'(g);
      end
    end
    for (int k = 0; k < BANKS; k++) begin
      for (int g = 0; g < OFFSETS; g++) begin
        pass_map[k][g] = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          pass_map[k][g] = pass_map[k][g] | (pass_lane_valid[l] & lane_bank_hot[l][k] & lane_offset_hot[l][g]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant: each bank reads its lowest outstanding word, and every lane on that word is served

  logic               pass_fresh;
  logic [OFFSETS-1:0] remaining_map [BANKS];
  logic [OFFSETS-1:0] current_map [BANKS];
  logic [OFFSETS-1:0] serve [BANKS];
  logic [BANKS-1:0]   bank_read;
  logic [BANKS-1:0]   bank_single;
  logic [7:0]         read_word [BANKS];
  logic [LANES-1:0]   grant;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      current_map[k] = pass_fresh ? pass_map[k] : remaining_map[k];
      serve[k]       = current_map[k] & (~current_map[k] + 5'd1);
      bank_read[k]   = pass_valid & (|current_map[k]);
      bank_single[k] = (current_map[k] & (current_map[k] - 5'd1)) == 5'd0;
      read_word[k]   = pass_word_base + {5'd0, serve[k][4], serve[k][3] | serve[k][2], serve[k][3] | serve[k][1]};
    end
    for (int l = 0; l < LANES; l++) begin
      grant[l] = 1'b0;
      for (int k = 0; k < BANKS; k++) begin
        grant[l] = grant[l] | (lane_bank_hot[l][k] & |(serve[k] & lane_offset_hot[l]));
      end
      grant[l] = grant[l] & pass_valid & pass_lane_valid[l];
    end
  end

  assign pass_taken = pass_valid & (&bank_single);

  // A new pass shows its own map in its first cycle, the remainder after that
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_fresh <= 1'b1;
      for (int k = 0; k < BANKS; k++) begin
        remaining_map[k] <= '0;
      end
    end else begin
      pass_fresh <= !pass_valid || pass_taken;
      for (int k = 0; k < BANKS; k++) begin
        remaining_map[k] <= current_map[k] & ~serve[k];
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
      .address    (bank_load[k] ? bank_load_index[7:0] : read_word[k]),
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
  logic [LANES*4-1:0] data_nibble;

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
      data_nibble    <= read_nibble;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane outputs

  logic [3:0] weight [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      weight[l] = '0;
      for (int k = 0; k < BANKS; k++) begin
        weight[l] = weight[l] | ((data_lane_bank[l*4 +: 4] == 4'(k)) ? word[k][data_nibble[l*4 +: 4]*4 +: 4] : 4'd0);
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
