// Line buffer

module line_buf (
  input  logic         clk,
  input  logic         rst_n,

  // Level geometry
  input  logic         level_start,
  input  logic [10:0]  level_height,
  input  logic [8:0]   valid_columns,
  input  logic [5:0]   row_words,
  input  logic [6:0]   block_columns,

  // Input words and credits
  input  logic         pixel_valid,
  input  logic [63:0]  pixel_data,
  output logic         credit,
  output logic         words_done,

  // Cell neighbourhoods, one pixel pair a cycle
  input  logic         cell_request,
  output logic         cell_accept,
  output logic         neighbourhood_valid,
  output logic         neighbourhood_pair,
  output logic         neighbourhood_last,
  output logic [47:0]  neighbourhood_up,
  output logic [47:0]  neighbourhood_center,
  output logic [47:0]  neighbourhood_down,

  // Previous cell row
  input  logic         store_request,
  input  logic         store_write,
  input  logic [6:0]   store_column,
  input  logic [63:0]  store_data,
  output logic         store_accept,
  output logic         store_done,
  output logic [1:0]   store_valid,
  output logic [63:0]  store_left,
  output logic [63:0]  store_right
);

  localparam logic [6:0] HALF_WORDS = 7'd33;
  localparam logic [6:0] STORE_BASE = 7'd66;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_SETUP,
    READ_WAIT,
    READ_ACTIVE
  } read_state_t;

  typedef enum logic [1:0] {
    STORE_IDLE,
    STORE_SETUP,
    STORE_ACCESS
  } store_state_t;

  // Macro ports
  logic [2:0]  macro_enable;
  logic [2:0]  macro_write;
  logic [6:0]  macro_address [3];
  logic [63:0] macro_write_data [3];
  logic [63:0] macro_read_data [3];

  // Write pointer
  logic [5:0]  write_word;
  logic [10:0] write_row;
  logic [2:0]  write_macro;
  logic        write_half;
  logic [6:0]  write_address;
  logic [2:0]  write_select;
  logic        row_end;
  logic        level_end;

  // Cell progress and credits
  logic [6:0]  next_column;
  logic [8:0]  next_row;
  logic [2:0]  next_row_phase;
  logic [10:0] credit_row;
  logic [5:0]  credit_word;
  logic [8:0]  credit_cell_row;
  logic [1:0]  credit_row_phase;
  logic [6:0]  credit_last_column;
  logic [6:0]  credit_cell_column;
  logic        credit_open;
  logic        credit_free;

  // Neighbourhood read sequencer
  read_state_t read_state;
  logic        cell_parity;
  logic        cell_left_edge;
  logic        cell_right_edge;
  logic [5:0]  word_small;
  logic [5:0]  word_large;
  logic [10:0] cell_bottom_row;
  logic [10:0] last_row;
  logic [5:0]  last_word;
  logic [10:0] pixel_row;
  logic [2:0]  pixel_phase;
  logic [1:0]  pixel_line;
  logic        read_step;
  logic [2:0]  read_pending;
  logic [2:0]  read_half;
  logic [2:0]  read_granted;
  logic [2:0]  read_remaining;
  logic        step_complete;
  logic        row_complete;
  logic        cell_complete;
  logic        words_written;
  logic [5:0]  step_word;
  logic [5:0]  cell_word_low;
  logic [5:0]  cell_word_high;

  // Returned neighbourhood data and output stage
  logic [2:0]  read_returned;
  logic        returned_step;
  logic [7:0]  neighbourhood [3][6];
  logic        row_ready;
  logic [1:0]  ready_line;
  logic [1:0]  ready_center;
  logic        ready_top;
  logic        ready_bottom;
  logic        output_active;
  logic        output_second;
  logic [1:0]  output_line;
  logic [1:0]  output_center;
  logic        output_top;
  logic        output_bottom;
  logic        output_parity;
  logic        output_left_edge;
  logic        output_right_edge;
  logic [7:0]  up_bytes [6];
  logic [7:0]  center_bytes [6];
  logic [7:0]  down_bytes [6];

  // Store sequencer
  store_state_t store_state;
  logic        store_is_write;
  logic [6:0]  store_cell;
  logic [2:0]  store_left_macro;
  logic [2:0]  store_right_macro;
  logic [6:0]  store_left_address;
  logic [6:0]  store_right_address;
  logic [2:0]  store_pending;
  logic [2:0]  store_granted;
  logic [2:0]  store_returned;
  logic [2:0]  setup_left_macro;
  logic [2:0]  setup_right_macro;

  // Shared access requests
  logic [2:0]  access_request;
  logic [2:0]  store_write_enable;
  logic [6:0]  access_address [3];

  // Line-buffer macros, rows y mod 3
  for (genvar m = 0; m < 3; m++) begin : g_macro
    sram_128x64 u_sram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (macro_write_data[m]),
      .read_data  (macro_read_data[m])
    );
  end

  // Write input words at once
  assign write_select = pixel_valid ? write_macro : 3'b000;
  assign row_end = (write_word == row_words - 6'd1);
  assign level_end = (write_row == level_height - 11'd1);

  // Advance the write pointer, back to row 0 after the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      write_row <= '0;
      write_macro <= 3'b001;
      write_half <= 1'b0;
      write_address <= '0;
    end else if (pixel_valid) begin
      if (!row_end) begin
        write_word <= write_word + 6'd1;
        write_address <= write_address + 7'd1;
      end else if (level_end) begin
        write_word <= '0;
        write_row <= '0;
        write_macro <= 3'b001;
        write_half <= 1'b0;
        write_address <= '0;
      end else begin
        write_word <= '0;
        write_row <= write_row + 11'd1;
        write_macro <= {write_macro[1:0], write_macro[2]};
        write_half <= write_half ^ write_macro[2];
        write_address <= (write_half ^ write_macro[2]) ? HALF_WORDS : 7'd0;
      end
    end
  end

  // Flag the level's last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_done <= 1'b0;
    end else if (level_start) begin
      words_done <= (row_words == 6'd0);
    end else if (pixel_valid && row_end && level_end) begin
      words_done <= 1'b1;
    end
  end

  // Free a slot once the last cell that reads it has been read
  // Cell row j reads rows 4j-1 to 4j+4, and cell i reads words (i-1)/2 and (i+1)/2.
  assign credit_last_column = {credit_word, 1'b0} + 7'd2;
  assign credit_cell_column = (credit_last_column < block_columns) ? credit_last_column : block_columns;
  assign credit_free = credit_open
                     && (credit_row < level_height)
                     && ((next_row > credit_cell_row)
                         || (next_row == credit_cell_row && next_column > credit_cell_column));

  // Return credits in fill order from row 6 on
  // The credits close after the level's last row, before the next header changes the geometry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      credit_open <= 1'b0;
      credit_row <= 11'd6;
      credit_word <= '0;
      credit_cell_row <= '0;
      credit_row_phase <= 2'd1;
    end else if (level_start) begin
      credit <= 1'b0;
      credit_open <= (level_height > 11'd6);
      credit_row <= 11'd6;
      credit_word <= '0;
      credit_cell_row <= '0;
      credit_row_phase <= 2'd1;
    end else begin
      credit <= credit_free;
      if (credit_free) begin
        if (credit_word != row_words - 6'd1) begin
          credit_word <= credit_word + 6'd1;
        end else begin
          credit_word <= '0;
          credit_row <= credit_row + 11'd1;
          credit_open <= (credit_row + 11'd1 != level_height);
          credit_row_phase <= credit_row_phase + 2'd1;
          if (credit_row_phase == 2'd3) begin
            credit_cell_row <= credit_cell_row + 9'd1;
          end
        end
      end
    end
  end

  // Track the next cell in raster order and its first row mod 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_column <= '0;
      next_row <= '0;
      next_row_phase <= '0;
    end else if (level_start) begin
      next_column <= '0;
      next_row <= '0;
      next_row_phase <= '0;
    end else if (cell_complete) begin
      if (next_column != block_columns) begin
        next_column <= next_column + 7'd1;
      end else begin
        next_column <= '0;
        next_row <= next_row + 9'd1;
        next_row_phase <= (next_row_phase >= 3'd2) ? next_row_phase - 3'd2 : next_row_phase + 3'd4;
      end
    end
  end

  // Find the two words that hold columns 4i-1 to 4i+4
  assign cell_word_high = next_column[0] ? next_column[6:1] + 6'd1 : next_column[6:1];
  assign cell_word_low = (next_column == 7'd0) ? 6'd0 : cell_word_high - 6'd1;

  assign cell_bottom_row = {next_row, 2'b00} + 11'd4;

  // Check that the cell's last word has arrived
  assign words_written = words_done
                       || (write_row > last_row)
                       || (write_row == last_row && write_word > last_word);

  // Grant reads where no input word is written
  assign read_granted = (read_state == READ_ACTIVE) ? (read_pending & ~write_select) : 3'b000;
  assign read_remaining = read_pending & ~read_granted;
  assign step_complete = (read_state == READ_ACTIVE) && (read_remaining == 3'b000);
  assign row_complete = step_complete && read_step;
  assign cell_complete = row_complete && (pixel_line == 2'd3);

  // Slot half of the rows y-1, y and y+1 in each macro
  always_comb begin
    case (pixel_phase)
      3'd0:    read_half = 3'b100;
      3'd1:    read_half = 3'b000;
      3'd2:    read_half = 3'b001;
      3'd3:    read_half = 3'b011;
      3'd4:    read_half = 3'b111;
      default: read_half = 3'b110;
    endcase
  end

  assign step_word = read_step ? word_large : word_small;

  // Sequence the reads of one cell, two steps a pixel row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_pending <= '0;
      read_step <= 1'b0;
      pixel_line <= '0;
    end else if (level_start) begin
      read_state <= READ_IDLE;
      read_pending <= '0;
      read_step <= 1'b0;
      pixel_line <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (cell_request && store_state == STORE_IDLE) begin
            read_state <= READ_SETUP;
          end
        end
        READ_SETUP: begin
          read_state <= READ_WAIT;
        end
        READ_WAIT: begin
          if (words_written) begin
            read_state <= READ_ACTIVE;
            read_pending <= 3'b111;
            read_step <= 1'b0;
            pixel_line <= '0;
          end
        end
        default: begin
          if (!step_complete) begin
            read_pending <= read_remaining;
          end else if (!read_step) begin
            read_pending <= 3'b111;
            read_step <= 1'b1;
          end else if (pixel_line != 2'd3) begin
            read_pending <= 3'b111;
            read_step <= 1'b0;
            pixel_line <= pixel_line + 2'd1;
          end else begin
            read_pending <= '0;
            read_step <= 1'b0;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  assign cell_accept = (read_state == READ_IDLE) && cell_request && (store_state == STORE_IDLE);

  // Latch the cell's words, edges and rows
  // The word that holds one column of the cell is read first, so the next row's first step
  // overwrites only columns that the second pixel pair of the output no longer needs.
  always_ff @(posedge clk) begin
    if (read_state == READ_SETUP) begin
      cell_parity <= next_column[0];
      cell_left_edge <= (next_column == 7'd0);
      cell_right_edge <= ({next_column, 2'b00} + 9'd4 >= valid_columns);
      word_small <= next_column[0] ? cell_word_high : cell_word_low;
      word_large <= next_column[0] ? cell_word_low : cell_word_high;
      last_row <= (cell_bottom_row < level_height) ? cell_bottom_row : level_height - 11'd1;
      last_word <= (cell_word_high < row_words) ? cell_word_high : row_words - 6'd1;
      pixel_row <= {next_row, 2'b00};
      pixel_phase <= next_row_phase;
    end else if (row_complete) begin
      pixel_row <= pixel_row + 11'd1;
      pixel_phase <= (pixel_phase == 3'd5) ? 3'd0 : pixel_phase + 3'd1;
    end
  end

  // Load returned bytes into the neighbourhood, rows by macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returned <= '0;
      returned_step <= 1'b0;
    end else begin
      read_returned <= read_granted;
      returned_step <= read_step;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_neighbourhood
    always_ff @(posedge clk) begin
      if (read_returned[m]) begin
        if (!cell_parity && !returned_step) begin
          neighbourhood[m][0] <= macro_read_data[m][63:56];
        end
        if (!cell_parity && returned_step) begin
          for (int c = 1; c < 6; c++) begin
            neighbourhood[m][c] <= macro_read_data[m][8 * c - 1 -: 8];
          end
        end
        if (cell_parity && !returned_step) begin
          neighbourhood[m][5] <= macro_read_data[m][7:0];
        end
        if (cell_parity && returned_step) begin
          for (int c = 0; c < 5; c++) begin
            neighbourhood[m][c] <= macro_read_data[m][8 * c + 31 -: 8];
          end
        end
      end
    end
  end

  // Hand the finished row to the output stage two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
      output_active <= 1'b0;
      output_second <= 1'b0;
    end else begin
      row_ready <= row_complete;
      if (row_ready) begin
        output_active <= 1'b1;
        output_second <= 1'b0;
      end else if (output_active && !output_second) begin
        output_second <= 1'b1;
      end else begin
        output_active <= 1'b0;
        output_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_complete) begin
      ready_line <= pixel_line;
      ready_center <= (pixel_phase >= 3'd3) ? pixel_phase[1:0] - 2'd3 : pixel_phase[1:0];
      ready_top <= (pixel_row == 11'd0);
      ready_bottom <= (pixel_row + 11'd1 >= level_height);
    end
    if (row_ready) begin
      output_line <= ready_line;
      output_center <= ready_center;
      output_top <= ready_top;
      output_bottom <= ready_bottom;
      output_parity <= cell_parity;
      output_left_edge <= cell_left_edge;
      output_right_edge <= cell_right_edge;
    end
  end

  // Rotate rows into place and replicate at the edges
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      case (output_center)
        2'd0: begin
          up_bytes[c] = neighbourhood[2][c];
          center_bytes[c] = neighbourhood[0][c];
          down_bytes[c] = neighbourhood[1][c];
        end
        2'd1: begin
          up_bytes[c] = neighbourhood[0][c];
          center_bytes[c] = neighbourhood[1][c];
          down_bytes[c] = neighbourhood[2][c];
        end
        default: begin
          up_bytes[c] = neighbourhood[1][c];
          center_bytes[c] = neighbourhood[2][c];
          down_bytes[c] = neighbourhood[0][c];
        end
      endcase
    end
    for (int c = 0; c < 6; c++) begin
      if (output_top) begin
        up_bytes[c] = center_bytes[c];
      end
      if (output_bottom) begin
        down_bytes[c] = center_bytes[c];
      end
    end
    if (output_left_edge) begin
      center_bytes[0] = center_bytes[1];
    end
    if (output_right_edge) begin
      center_bytes[5] = center_bytes[4];
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_output
    assign neighbourhood_up[8 * c +: 8] = up_bytes[c];
    assign neighbourhood_center[8 * c +: 8] = center_bytes[c];
    assign neighbourhood_down[8 * c +: 8] = down_bytes[c];
  end

  assign neighbourhood_valid = output_active;
  assign neighbourhood_pair = output_parity ^ output_second;
  assign neighbourhood_last = output_active && output_second && (output_line == 2'd3);

  // Place cell c in macro c mod 2 at word 66 + c / 2
  assign setup_left_macro = store_cell[0] ? 3'b010 : 3'b001;
  assign setup_right_macro = store_cell[0] ? 3'b001 : 3'b010;

  // Hold a cell write for a cycle without an input word, as the macros share one write bus
  assign store_granted = (store_state != STORE_ACCESS) ? 3'b000
                       : store_is_write ? (pixel_valid ? 3'b000 : store_pending)
                       : (store_pending & ~write_select);
  assign store_accept = (store_state == STORE_IDLE) && store_request
                      && (read_state == READ_IDLE) && !cell_request;

  // Sequence one read of two cells or one write of a cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_state <= STORE_IDLE;
      store_pending <= '0;
      store_done <= 1'b0;
    end else begin
      store_done <= 1'b0;
      case (store_state)
        STORE_IDLE: begin
          if (store_accept) begin
            store_state <= STORE_SETUP;
          end
        end
        STORE_SETUP: begin
          store_state <= STORE_ACCESS;
          store_pending <= store_is_write ? setup_left_macro : (setup_left_macro | setup_right_macro);
        end
        default: begin
          store_pending <= store_pending & ~store_granted;
          if ((store_pending & ~store_granted) == 3'b000) begin
            store_state <= STORE_IDLE;
            store_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (store_accept) begin
      store_cell <= store_column;
      store_is_write <= store_write;
    end
    if (store_state == STORE_SETUP) begin
      store_left_address <= STORE_BASE + {1'b0, store_cell[6:1]};
      store_right_address <= STORE_BASE + {1'b0, store_cell[6:1]} + {6'd0, store_cell[0]};
      store_left_macro <= setup_left_macro;
      store_right_macro <= setup_right_macro;
    end
  end

  // Pass read cells on in the cycle after their grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_returned <= '0;
    end else begin
      store_returned <= store_is_write ? 3'b000 : store_granted;
    end
  end

  assign store_left = store_left_macro[0] ? macro_read_data[0] : macro_read_data[1];
  assign store_right = store_right_macro[0] ? macro_read_data[0] : macro_read_data[1];

  assign store_valid[0] = |(store_returned & store_left_macro);
  assign store_valid[1] = |(store_returned & store_right_macro);

  // Drive the macros, input writes first
  assign access_request = (read_state == READ_ACTIVE) ? read_pending
                        : (store_state == STORE_ACCESS) ? store_pending
                        : 3'b000;

  assign store_write_enable = store_is_write ? store_granted : 3'b000;

  for (genvar m = 0; m < 3; m++) begin : g_access
    always_comb begin
      if (read_state == READ_ACTIVE) begin
        access_address[m] = read_half[m] ? HALF_WORDS + {1'b0, step_word} : {1'b0, step_word};
      end else if (store_right_macro[m] && !store_is_write) begin
        access_address[m] = store_right_address;
      end else begin
        access_address[m] = store_left_address;
      end
    end

    assign macro_enable[m] = write_select[m] || access_request[m];
    assign macro_write[m] = write_select[m] || store_write_enable[m];
    assign macro_address[m] = write_select[m] ? write_address : access_address[m];
    assign macro_write_data[m] = pixel_valid ? pixel_data : store_data;
  end

endmodule
