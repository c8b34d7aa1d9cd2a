// Stripe slice

module pde_slice #(
  parameter int LANES = 12
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // Input words
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [63:0]  in_data,
  input  logic         in_last,
  output logic         in_credit,

  // Threshold writes
  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  // Records
  output logic         det_valid,
  output logic [63:0]  det_data,
  input  logic         det_ready,

  output logic         busy,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // The scan script stitches the chains after synthesis
  assign scan_out = 4'd0;

  // Slice input register
  logic        word_valid;
  logic [1:0]  word_kind;
  logic [63:0] word_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    word_kind <= in_kind;
    word_data <= in_data;
  end

  // Level geometry
  logic         level_start;
  logic [10:0]  level_width;
  logic [10:0]  level_height;
  logic [10:0]  stripe_first;
  logic [8:0]   stripe_width;
  logic [4:0]   level_number;
  logic         level_last;
  logic [8:0]   valid_columns;
  logic [5:0]   row_words;
  logic [5:0]   window_columns;
  logic [6:0]   block_columns;
  logic [8:0]   block_rows;
  logic [8:0]   window_rows;

  // Front end
  logic         pixel_valid;
  logic [63:0]  pixel_data;
  logic         words_done;
  logic         cell_request;
  logic         cell_accept;
  logic         neighbourhood_valid;
  logic         neighbourhood_pair;
  logic         neighbourhood_last;
  logic [47:0]  neighbourhood_up;
  logic [47:0]  neighbourhood_center;
  logic [47:0]  neighbourhood_down;
  logic         store_request;
  logic         store_write;
  logic [6:0]   store_column;
  logic [63:0]  store_data;
  logic         store_accept;
  logic         store_done;
  logic [1:0]   store_valid;
  logic [63:0]  store_left;
  logic [63:0]  store_right;
  logic         bin_valid;
  logic         bin_last;
  logic [15:0]  bin_select;
  logic [17:0]  bin_magnitude;
  logic         cells_ready;
  logic         cells_load;
  logic [127:0] cells_lower;
  logic [6:0]   cells_column;
  logic [8:0]   cells_row;
  logic         cells_last;

  // Block stream
  logic         block_valid;
  logic         block_ready;
  logic [255:0] block_values;
  logic [31:0]  block_mask;
  logic [16:0]  block_recip;
  logic [4:0]   block_exponent;
  logic [6:0]   block_column;
  logic [8:0]   block_row;
  logic         block_last;

  // Stage-2 operand path
  logic                 pairs_load;
  logic                 pairs_ready;
  logic [8:0]           pair_total;
  logic                 window_request;
  logic [6:0]           window_position;
  logic                 window_accept;
  logic                 pass_valid;
  logic                 pass_taken;
  logic                 pass_last;
  logic [7:0]           pass_word_base;
  logic [LANES-1:0]     pass_lane_valid;
  logic [LANES*8-1:0]   pass_first;
  logic [LANES*8-1:0]   pass_second;
  logic [LANES*4-1:0]   pass_bank;
  logic [LANES*3-1:0]   pass_word_offset;
  logic [LANES*4-1:0]   pass_nibble;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*8-1:0]   lane_first;
  logic [LANES*8-1:0]   lane_second;
  logic [LANES*4-1:0]   lane_weight;
  logic                 window_done;

  // Weight loads
  logic         w1_write_valid;
  logic         w1_write_macro;
  logic [7:0]   w1_write_address;
  logic         bank_load_valid;
  logic [11:0]  bank_load_index;
  logic [63:0]  load_data;

  // Lanes and scores
  logic         stage1_valid;
  logic [6:0]   stage1_position;
  logic [255:0] stage1_values;
  logic         sum_valid;
  logic         sum_stage;
  logic signed [29:0] window_sum;
  logic [479:0] stage1_thresholds;
  logic [31:0]  stage2_threshold;
  logic         stage1_push;
  logic [7:0]   stage1_word;
  logic [1:0]   stage1_entry;
  logic [3:0]   stage1_row;
  logic         stage1_first;
  logic         stage1_drop;
  logic         alive_valid;
  logic [6:0]   alive_position;
  logic         alive_flag;
  logic         probe_valid;
  logic [7:0]   probe_word;
  logic [1:0]   probe_entry;
  logic         probe_alive_valid;
  logic         probe_alive;
  logic         stage2_push;
  logic [7:0]   stage2_word;
  logic [1:0]   stage2_entry;
  logic         stage2_first;
  logic         stage2_last;
  logic [8:0]   stage2_row;
  logic [5:0]   stage2_column;
  logic         stage2_block;
  logic [16:0]  scale_recip;
  logic [4:0]   scale_exponent;
  logic         stage2_space;
  logic         stage2_scaled;
  logic         end_request;
  logic         end_taken;
  logic         score_idle;

  slice_ctrl #(.LANES(LANES)) u_slice_ctrl (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .word_valid        (word_valid),
    .word_kind         (word_kind),
    .word_data         (word_data),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .stage1_thresholds (stage1_thresholds),
    .stage2_threshold  (stage2_threshold),
    .level_start       (level_start),
    .level_width       (level_width),
    .level_height      (level_height),
    .stripe_first      (stripe_first),
    .stripe_width      (stripe_width),
    .level_number      (level_number),
    .level_last        (level_last),
    .valid_columns     (valid_columns),
    .row_words         (row_words),
    .window_columns    (window_columns),
    .block_columns     (block_columns),
    .block_rows        (block_rows),
    .window_rows       (window_rows),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .words_done        (words_done),
    .w1_write_valid    (w1_write_valid),
    .w1_write_macro    (w1_write_macro),
    .w1_write_address  (w1_write_address),
    .bank_load_valid   (bank_load_valid),
    .bank_load_index   (bank_load_index),
    .load_data         (load_data),
    .block_valid       (block_valid),
    .block_ready       (block_ready),
    .block_values      (block_values),
    .block_recip       (block_recip),
    .block_exponent    (block_exponent),
    .block_column      (block_column),
    .block_row         (block_row),
    .block_last        (block_last),
    .pairs_load        (pairs_load),
    .pairs_ready       (pairs_ready),
    .window_request    (window_request),
    .window_position   (window_position),
    .window_accept     (window_accept),
    .window_done       (window_done),
    .stage1_valid      (stage1_valid),
    .stage1_position   (stage1_position),
    .stage1_values     (stage1_values),
    .stage1_push       (stage1_push),
    .stage1_word       (stage1_word),
    .stage1_entry      (stage1_entry),
    .stage1_row        (stage1_row),
    .stage1_first      (stage1_first),
    .stage1_drop       (stage1_drop),
    .alive_valid       (alive_valid),
    .alive_position    (alive_position),
    .alive_flag        (alive_flag),
    .probe_valid       (probe_valid),
    .probe_word        (probe_word),
    .probe_entry       (probe_entry),
    .probe_alive_valid (probe_alive_valid),
    .probe_alive       (probe_alive),
    .stage2_push       (stage2_push),
    .stage2_word       (stage2_word),
    .stage2_entry      (stage2_entry),
    .stage2_first      (stage2_first),
    .stage2_last       (stage2_last),
    .stage2_row        (stage2_row),
    .stage2_column     (stage2_column),
    .stage2_block      (stage2_block),
    .scale_recip       (scale_recip),
    .scale_exponent    (scale_exponent),
    .stage2_space      (stage2_space),
    .stage2_scaled     (stage2_scaled),
    .end_request       (end_request),
    .end_taken         (end_taken),
    .score_idle        (score_idle),
    .det_valid         (det_valid),
    .busy              (busy)
  );

  line_buf u_line_buf (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .level_start          (level_start),
    .level_height         (level_height),
    .valid_columns        (valid_columns),
    .row_words            (row_words),
    .block_columns        (block_columns),
    .pixel_valid          (pixel_valid),
    .pixel_data           (pixel_data),
    .credit               (in_credit),
    .words_done           (words_done),
    .cell_request         (cell_request),
    .cell_accept          (cell_accept),
    .neighbourhood_valid  (neighbourhood_valid),
    .neighbourhood_pair   (neighbourhood_pair),
    .neighbourhood_last   (neighbourhood_last),
    .neighbourhood_up     (neighbourhood_up),
    .neighbourhood_center (neighbourhood_center),
    .neighbourhood_down   (neighbourhood_down),
    .store_request        (store_request),
    .store_write          (store_write),
    .store_column         (store_column),
    .store_data           (store_data),
    .store_accept         (store_accept),
    .store_done           (store_done),
    .store_valid          (store_valid),
    .store_left           (store_left),
    .store_right          (store_right)
  );

  grad_bin u_grad_bin (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .neighbourhood_valid  (neighbourhood_valid),
    .neighbourhood_pair   (neighbourhood_pair),
    .neighbourhood_last   (neighbourhood_last),
    .neighbourhood_up     (neighbourhood_up),
    .neighbourhood_center (neighbourhood_center),
    .neighbourhood_down   (neighbourhood_down),
    .bin_valid            (bin_valid),
    .bin_last             (bin_last),
    .bin_select           (bin_select),
    .bin_magnitude        (bin_magnitude)
  );

  cell_hist u_cell_hist (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .level_start   (level_start),
    .block_columns (block_columns),
    .block_rows    (block_rows),
    .cell_request  (cell_request),
    .cell_accept   (cell_accept),
    .store_request (store_request),
    .store_write   (store_write),
    .store_column  (store_column),
    .store_data    (store_data),
    .store_accept  (store_accept),
    .store_done    (store_done),
    .bin_valid     (bin_valid),
    .bin_last      (bin_last),
    .bin_select    (bin_select),
    .bin_magnitude (bin_magnitude),
    .cells_ready   (cells_ready),
    .cells_load    (cells_load),
    .cells_lower   (cells_lower),
    .cells_column  (cells_column),
    .cells_row     (cells_row),
    .cells_last    (cells_last)
  );

  block_stats u_block_stats (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .cells_ready    (cells_ready),
    .cells_load     (cells_load),
    .cells_lower    (cells_lower),
    .cells_column   (cells_column),
    .cells_row      (cells_row),
    .cells_last     (cells_last),
    .store_valid    (store_valid),
    .store_left     (store_left),
    .store_right    (store_right),
    .block_valid    (block_valid),
    .block_ready    (block_ready),
    .block_values   (block_values),
    .block_mask     (block_mask),
    .block_recip    (block_recip),
    .block_exponent (block_exponent),
    .block_column   (block_column),
    .block_row      (block_row),
    .block_last     (block_last)
  );

  pair_gen #(.LANES(LANES)) u_pair_gen (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .pairs_load       (pairs_load),
    .block_values     (block_values),
    .block_mask       (block_mask),
    .pairs_ready      (pairs_ready),
    .pair_total       (pair_total),
    .window_request   (window_request),
    .window_position  (window_position),
    .window_accept    (window_accept),
    .pass_valid       (pass_valid),
    .pass_taken       (pass_taken),
    .pass_last        (pass_last),
    .pass_word_base   (pass_word_base),
    .pass_lane_valid  (pass_lane_valid),
    .pass_first       (pass_first),
    .pass_second      (pass_second),
    .pass_bank        (pass_bank),
    .pass_word_offset (pass_word_offset),
    .pass_nibble      (pass_nibble)
  );

  bank_arb #(.LANES(LANES)) u_bank_arb (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .pass_valid       (pass_valid),
    .pass_taken       (pass_taken),
    .pass_last        (pass_last),
    .pass_word_base   (pass_word_base),
    .pass_lane_valid  (pass_lane_valid),
    .pass_first       (pass_first),
    .pass_second      (pass_second),
    .pass_bank        (pass_bank),
    .pass_word_offset (pass_word_offset),
    .pass_nibble      (pass_nibble),
    .bank_load_valid  (bank_load_valid),
    .bank_load_index  (bank_load_index),
    .bank_load_data   (load_data),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_second      (lane_second),
    .lane_weight      (lane_weight),
    .window_done      (window_done)
  );

  mac_array #(.LANES(LANES)) u_mac_array (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .w1_write_valid   (w1_write_valid),
    .w1_write_macro   (w1_write_macro),
    .w1_write_address (w1_write_address),
    .w1_write_data    (load_data),
    .stage1_valid     (stage1_valid),
    .stage1_position  (stage1_position),
    .stage1_values    (stage1_values),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_second      (lane_second),
    .lane_weight      (lane_weight),
    .window_done      (window_done),
    .sum_valid        (sum_valid),
    .sum_stage        (sum_stage),
    .window_sum       (window_sum)
  );

  win_score #(.LANES(LANES)) u_win_score (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .stage1_thresholds (stage1_thresholds),
    .stage2_threshold  (stage2_threshold),
    .level_number      (level_number),
    .stage1_push       (stage1_push),
    .stage1_word       (stage1_word),
    .stage1_entry      (stage1_entry),
    .stage1_row        (stage1_row),
    .stage1_first      (stage1_first),
    .stage1_drop       (stage1_drop),
    .stage1_position   (stage1_position),
    .sum_valid         (sum_valid),
    .sum_stage         (sum_stage),
    .window_sum        (window_sum),
    .alive_valid       (alive_valid),
    .alive_position    (alive_position),
    .alive_flag        (alive_flag),
    .probe_valid       (probe_valid),
    .probe_word        (probe_word),
    .probe_entry       (probe_entry),
    .probe_alive_valid (probe_alive_valid),
    .probe_alive       (probe_alive),
    .stage2_push       (stage2_push),
    .stage2_word       (stage2_word),
    .stage2_entry      (stage2_entry),
    .stage2_first      (stage2_first),
    .stage2_last       (stage2_last),
    .stage2_row        (stage2_row),
    .stage2_column     (stage2_column),
    .stage2_block      (stage2_block),
    .block_recip       (scale_recip),
    .block_exponent    (scale_exponent),
    .stage2_space      (stage2_space),
    .stage2_scaled     (stage2_scaled),
    .end_request       (end_request),
    .end_taken         (end_taken),
    .idle              (score_idle),
    .det_valid         (det_valid),
    .det_data          (det_data),
    .det_ready         (det_ready)
  );

endmodule
