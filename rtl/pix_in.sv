// Pixel and weight stream input

module pix_in (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic [63:0] pix_tdata,
  input  logic [1:0]  pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  output logic        beat_valid,
  output logic [1:0]  beat_kind,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready,
  input  logic        header_leaves,
  input  logic        load_open,
  output logic        framing_error
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LEVEL = 2'd1;
  localparam logic [1:0] KIND_LOAD  = 2'd2;
  localparam logic [1:0] KIND_DATA  = 2'd3;

  localparam logic [1:0] SEEK  = 2'd0;
  localparam logic [1:0] IDLE  = 2'd1;
  localparam logic [1:0] LEVEL = 2'd2;
  localparam logic [1:0] LOAD  = 2'd3;

  logic        port_valid;
  logic [63:0] port_data;
  logic [1:0]  port_kind;
  logic        port_last;

  logic [1:0]  state;
  logic [8:0]  word;
  logic [8:0]  word_max;
  logic [10:0] rows_left;
  logic [15:0] words_left;
  logic        row_end;
  logic        load_end;
  logic [8:0]  level_words;
  logic [10:0] level_rows;
  logic [15:0] load_words;

  logic        keep;
  logic        bad;
  logic        header;
  logic        hold;
  logic        hold_next;
  logic        header_wanted;

  // Port register
  // Only the valid bit has a gate between the pins and its register, and the data enable is the
  // registered ready, because the input delay leaves about half the cycle.
  always_ff @(posedge clk) begin
    port_valid <= pix_tvalid && pix_tready;
    if (pix_tready) begin
      port_data <= pix_tdata;
      port_kind <= pix_tuser;
      port_last <= pix_tlast;
    end
  end

  // Tag each beat by the count, never by its own kind inside a level or load
  assign row_end  = word == word_max;
  assign load_end = words_left == 16'd1;

  always_comb begin
    keep      = 1'b1;
    bad       = 1'b0;
    beat_kind = port_kind;
    beat_last = 1'b0;
    case (state)
      SEEK: begin
        keep = (port_kind == KIND_LEVEL && port_data[40]) || port_kind == KIND_LOAD;
      end
      LEVEL: begin
        beat_kind = KIND_PIXEL;
        beat_last = row_end;
        bad       = port_kind != KIND_PIXEL || port_last != row_end;
      end
      LOAD: begin
        beat_kind = KIND_DATA;
        beat_last = load_end;
        bad       = port_kind != KIND_DATA || port_last != load_end;
      end
      default: begin
        keep = port_kind == KIND_LEVEL || port_kind == KIND_LOAD;
        bad  = !keep;
      end
    endcase
  end

  assign beat_valid = port_valid && keep;
  assign beat_data  = port_data;
  assign header     = beat_valid && (state == SEEK || state == IDLE);

  // Level and load sizes from a header
  assign level_words = 9'((12'(port_data[10:0]) + 12'd7) >> 3);
  assign level_rows  = port_data[26:16];
  assign load_words  = port_data[47:32];

  // Count words, rows and load words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= SEEK;
      word       <= 9'd0;
      word_max   <= 9'd0;
      rows_left  <= 11'd0;
      words_left <= 16'd0;
    end else if (port_valid) begin
      case (state)
        LEVEL: begin
          if (row_end) begin
            word      <= 9'd0;
            rows_left <= rows_left - 11'd1;
            if (rows_left == 11'd1) begin
              state <= IDLE;
            end
          end else begin
            word <= word + 9'd1;
          end
        end
        LOAD: begin
          words_left <= words_left - 16'd1;
          if (load_end) begin
            state <= IDLE;
          end
        end
        default: begin
          if (header && port_kind == KIND_LEVEL) begin
            state     <= (level_words == 9'd0 || level_rows == 11'd0) ? IDLE : LEVEL;
            word      <= 9'd0;
            word_max  <= level_words - 9'd1;
            rows_left <= level_rows;
          end else if (header) begin
            state      <= load_words == 16'd0 ? IDLE : LOAD;
            words_left <= load_words;
          end
        end
      endcase
    end
  end

  // Hold the port while a header waits in the distributor
  // A load header that the distributor takes at once is released by its registered look-ahead.
  assign hold_next = (hold || header) && !(header_leaves || (header && port_kind == KIND_LOAD && load_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // Take one beat at a time while a header is due
  // Ready can't see the kind of the beat that it takes, so a second beat behind a header would
  // wait in the distributor and miss the five-cycle path. Ready is already low while a header
  // sits in the port register, so the state that it leaves for need not be known here.
  assign header_wanted = state == SEEK || state == IDLE ||
                         (port_valid && state == LEVEL && row_end && rows_left == 11'd1) ||
                         (port_valid && state == LOAD && load_end);

  // Ready is registered and falls with the synchronised reset, one cycle ahead of the logic
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= rst_n && beat_ready && !hold_next && !(pix_tvalid && pix_tready && header_wanted);
    end
  end

  // Flag a framing error once for each offending beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= port_valid && bad;
    end
  end

endmodule
