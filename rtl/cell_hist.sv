// Cell histograms and block sequencing

module cell_hist (
  input  logic          clk,
  input  logic          rst_n,

  // Level geometry
  input  logic          level_start,
  input  logic [6:0]    block_columns,
  input  logic [8:0]    block_rows,

  // Cell neighbourhoods
  output logic          cell_request,
  input  logic          cell_accept,

  // Previous cell row
  output logic          store_request,
  output logic          store_write,
  output logic [6:0]    store_column,
  output logic [63:0]   store_data,
  input  logic          store_accept,
  input  logic          store_done,

  // Bins of each pixel pair
  input  logic          bin_valid,
  input  logic          bin_last,
  input  logic [15:0]   bin_select,
  input  logic [17:0]   bin_magnitude,

  // Lower cells of the next block
  input  logic          cells_ready,
  output logic          cells_load,
  output logic [127:0]  cells_lower,
  output logic [6:0]    cells_column,
  output logic [8:0]    cells_row,
  output logic          cells_last
);

  typedef enum logic [3:0] {
    IDLE,
    CELL_START,
    CELL_BUSY,
    ROW_WRITE,
    BLOCK_WAIT,
    BLOCK_READ,
    BLOCK_WRITE,
    EDGE_WRITE
  } state_t;

  typedef enum logic [1:0] {
    FIRST_ROW,
    ROW_START,
    ROW_NEXT
  } phase_t;

  state_t      state;
  phase_t      phase;
  logic [6:0]  cell_column;
  logic [8:0]  block_row;
  logic        store_issued;
  logic        cell_done;
  logic        row_last;
  logic        level_last;
  logic [12:0] histogram [8];
  logic [63:0] cell_values;
  logic [63:0] kept_cell;

  // Clear the sums as a cell starts and accumulate each pixel pair by bin
  // The previous cell's values are used up before the next cell is requested.
  always_ff @(posedge clk) begin
    if (cell_accept) begin
      for (int b = 0; b < 8; b++) begin
        histogram[b] <= '0;
      end
    end else if (bin_valid) begin
      for (int b = 0; b < 8; b++) begin
        histogram[b] <= histogram[b]
                      + (bin_select[b] ? {4'd0, bin_magnitude[8:0]} : 13'd0)
                      + (bin_select[8 + b] ? {4'd0, bin_magnitude[17:9]} : 13'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_done <= 1'b0;
    end else begin
      cell_done <= bin_valid && bin_last;
    end
  end

  // Scale each bin to h = min(255, G >> 4)
  for (genvar b = 0; b < 8; b++) begin : g_value
    assign cell_values[8 * b +: 8] = histogram[b][12] ? 8'd255 : histogram[b][11:4];
  end

  assign row_last = (cell_column == block_columns);
  assign level_last = (block_row == block_rows - 9'd1);

  // Step through cell row 0, then one cell and one block at a time
  // During block row j, cell (i + 1, j + 1) is computed for block (i, j). Cells (i, j) and
  // (i + 1, j) come from the stored row, and (i, j) is then overwritten with (i, j + 1).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= FIRST_ROW;
      cell_column <= '0;
      block_row <= '0;
      store_issued <= 1'b0;
    end else if (level_start) begin
      if (block_columns != 7'd0) begin
        state <= CELL_START;
      end else begin
        state <= IDLE;
      end
      phase <= FIRST_ROW;
      cell_column <= '0;
      block_row <= '0;
      store_issued <= 1'b0;
    end else begin
      if (store_accept) begin
        store_issued <= 1'b1;
      end
      if (store_done) begin
        store_issued <= 1'b0;
      end
      case (state)
        CELL_START: begin
          if (cell_accept) begin
            state <= CELL_BUSY;
          end
        end
        CELL_BUSY: begin
          if (cell_done) begin
            case (phase)
              FIRST_ROW: begin
                state <= ROW_WRITE;
              end
              ROW_START: begin
                state <= CELL_START;
                phase <= ROW_NEXT;
                cell_column <= 7'd1;
              end
              default: begin
                state <= BLOCK_WAIT;
              end
            endcase
          end
        end
        ROW_WRITE: begin
          if (store_done) begin
            state <= CELL_START;
            if (row_last) begin
              phase <= ROW_START;
              cell_column <= '0;
            end else begin
              cell_column <= cell_column + 7'd1;
            end
          end
        end
        BLOCK_WAIT: begin
          if (cells_ready) begin
            state <= BLOCK_READ;
          end
        end
        BLOCK_READ: begin
          if (store_done) begin
            state <= BLOCK_WRITE;
          end
        end
        BLOCK_WRITE: begin
          if (store_done) begin
            if (row_last) begin
              state <= EDGE_WRITE;
            end else begin
              state <= CELL_START;
              cell_column <= cell_column + 7'd1;
            end
          end
        end
        EDGE_WRITE: begin
          if (store_done) begin
            if (level_last) begin
              state <= IDLE;
            end else begin
              state <= CELL_START;
              phase <= ROW_START;
              cell_column <= '0;
              block_row <= block_row + 9'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Keep cell (i, j + 1) for the next block
  always_ff @(posedge clk) begin
    if (state == CELL_BUSY && cell_done && phase == ROW_START) begin
      kept_cell <= cell_values;
    end
    if (state == BLOCK_WRITE && store_done) begin
      kept_cell <= cell_values;
    end
  end

  assign cell_request = (state == CELL_START);

  // Issue each store access once
  assign store_request = !store_issued && (state == ROW_WRITE || state == BLOCK_READ
                                           || state == BLOCK_WRITE || state == EDGE_WRITE);
  assign store_write = (state != BLOCK_READ);
  assign store_column = (state == BLOCK_READ || state == BLOCK_WRITE) ? cell_column - 7'd1 : cell_column;
  assign store_data = (state == ROW_WRITE) ? cell_values : kept_cell;

  // Offer the lower cells as the stored upper cells are read
  assign cells_load = (state == BLOCK_WAIT) && cells_ready;
  assign cells_lower = {cell_values, kept_cell};
  assign cells_column = cell_column - 7'd1;
  assign cells_row = block_row;
  assign cells_last = row_last && level_last;

endmodule
