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
  output logic [8:0]  route_word,
  input  logic [7:0]  route_targets,
  input  logic [7:0]  route_last,
  output logic        beat_valid,
  output logic [1:0]  beat_kind,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic [7:0]  beat_targets,
  output logic [7:0]  beat_slice_last,
  input  logic        beat_take,
  output logic        framing_error
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LEVEL = 2'd1;
  localparam logic [1:0] KIND_LOAD  = 2'd2;
  localparam logic [1:0] KIND_DATA  = 2'd3;

  localparam logic [2:0] SEEK  = 3'd0;
  localparam logic [2:0] IDLE  = 3'd1;
  localparam logic [2:0] LEVEL = 3'd2;
  localparam logic [2:0] LOAD  = 3'd3;
  localparam logic [2:0] HOLD  = 3'd4;

  // A beat with the tags that it got on entry
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  kind;
    logic        drop;
    logic        last;
    logic [7:0]  targets;
    logic [7:0]  slice_last;
  } beat_t;

  beat_t       entry;
  beat_t       head;
  beat_t       skid;
  logic        head_valid;
  logic        skid_valid;
  logic        accept;
  logic        pop;
  logic        head_load;
  logic        skid_next;
  logic        header_next;
  logic        entry_bad;
  logic        header_leaves;

  logic [2:0]  state;
  logic [8:0]  word;
  logic [8:0]  word_max;
  logic [10:0] rows_left;
  logic [15:0] words_left;
  logic        row_end;
  logic        load_end;
  logic [8:0]  level_words;
  logic [10:0] level_rows;
  logic [15:0] load_words;

  // Tag each beat as it enters, by the count and never by its own kind inside a level or load
  assign row_end    = word == word_max;
  assign load_end   = words_left == 16'd1;
  assign route_word = word;

  always_comb begin
    entry.data       = pix_tdata;
    entry.kind       = pix_tuser;
    entry.drop       = 1'b0;
    entry.last       = 1'b0;
    entry.targets    = 8'd0;
    entry.slice_last = 8'd0;
    entry_bad        = 1'b0;
    case (state)
      SEEK: begin
        entry.drop = !((pix_tuser == KIND_LEVEL && pix_tdata[40]) || pix_tuser == KIND_LOAD);
      end
      LEVEL: begin
        entry.kind       = KIND_PIXEL;
        entry.last       = row_end;
        entry.targets    = route_targets;
        entry.slice_last = route_last;
        entry_bad        = pix_tuser != KIND_PIXEL || pix_tlast != row_end;
      end
      LOAD: begin
        entry.kind = KIND_DATA;
        entry.last = load_end;
        entry_bad  = pix_tuser != KIND_DATA || pix_tlast != load_end;
      end
      default: begin
        entry.drop = pix_tuser == KIND_PIXEL || pix_tuser == KIND_DATA;
        entry_bad  = entry.drop;
      end
    endcase
  end

  // Port register and skid register
  assign accept    = pix_tvalid && pix_tready;
  assign pop       = head_valid && (head.drop || beat_take);
  assign head_load = !head_valid || pop;
  assign skid_next = head_load ? 1'b0 : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && skid_valid) begin
      head <= skid;
    end else if (head_load && accept) begin
      head <= entry;
    end
    if (!head_load && accept) begin
      skid <= entry;
    end
  end

  // Hold the beat behind a header at the port
  // A header waits for the slices, and a beat parked behind it would miss the five-cycle path.
  always_comb begin
    if (!head_load) begin
      header_next = head_valid && !head.drop && head.kind[1] != head.kind[0];
    end else if (skid_valid) begin
      header_next = !skid.drop && skid.kind[1] != skid.kind[0];
    end else begin
      header_next = accept && !entry.drop && entry.kind[1] != entry.kind[0];
    end
  end

  // Ready is registered and falls with the synchronised reset, one cycle ahead of the logic
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= rst_n && !skid_next && !header_next;
    end
  end

  assign beat_valid      = head_valid && !head.drop;
  assign beat_kind       = head.kind;
  assign beat_data       = head.data;
  assign beat_last       = head.last;
  assign beat_targets    = head.targets;
  assign beat_slice_last = head.slice_last;

  // Level and load sizes from the header waiting at the head
  assign header_leaves = pop && !head.drop && head.kind[1] != head.kind[0];
  assign level_words = 9'((12'(head.data[10:0]) + 12'd7) >> 3);
  assign level_rows  = head.data[26:16];
  assign load_words  = head.data[47:32];

  // Count words, rows and load words on entry; start them when a header leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= SEEK;
      word       <= 9'd0;
      word_max   <= 9'd0;
      rows_left  <= 11'd0;
      words_left <= 16'd0;
    end else if (state == HOLD) begin
      if (header_leaves && head.kind == KIND_LEVEL) begin
        state     <= (level_words == 9'd0 || level_rows == 11'd0) ? IDLE : LEVEL;
        word      <= 9'd0;
        word_max  <= level_words - 9'd1;
        rows_left <= level_rows;
      end else if (header_leaves) begin
        state      <= load_words == 16'd0 ? IDLE : LOAD;
        words_left <= load_words;
      end
    end else if (accept) begin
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
          if (!entry.drop) begin
            state <= HOLD;
          end
        end
      endcase
    end
  end

  // Flag a framing error once for each offending beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= accept && entry_bad;
    end
  end

endmodule
