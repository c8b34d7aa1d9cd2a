// Stripe distributor

module stripe_dist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        port_ready,
  output logic        beat_ready,
  output logic        header_leaves,
  output logic        load_open,

  input  logic [7:0]  slice_idle,
  input  logic [7:0]  in_credit,

  input  logic        level_done,
  output logic [4:0]  level_number,
  output logic        level_final,
  output logic [63:0] stripe_words,

  input  logic        commit_pending,
  output logic        commit_take,
  output logic [3:0]  threshold_index,
  input  logic [31:0] threshold_value,

  output logic [7:0]  send_now,
  output logic [7:0]  send_dist,
  output logic [7:0]  send_mid,

  // The mid-strip register stands twice, once in each half of the strip: [0] feeds slices 0, 1,
  // 4 and 5, [1] slices 2, 3, 6 and 7
  output logic [7:0]       in_valid,
  output logic [1:0][1:0]  in_kind,
  output logic [1:0][63:0] in_data,
  output logic [7:0]       in_last,
  output logic [1:0]       cfg_valid,
  output logic [1:0][7:0]  cfg_addr,
  output logic [1:0][31:0] cfg_data
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LEVEL = 2'd1;
  localparam logic [1:0] KIND_LOAD  = 2'd2;
  localparam logic [1:0] KIND_DATA  = 2'd3;

  localparam logic [2:0] STREAM = 3'd0;
  localparam logic [2:0] COPY   = 3'd1;
  localparam logic [2:0] THRESH = 3'd2;
  localparam logic [2:0] GEOM   = 3'd3;
  localparam logic [2:0] PREP   = 3'd4;
  localparam logic [2:0] HEADER = 3'd5;

  localparam int QUEUE_DEPTH = 3;

  logic [2:0]  state;
  logic [3:0]  index;
  logic        level_open;
  logic        thresholds_stale;

  // Level geometry
  logic [10:0] width;
  logic [10:0] height;
  logic        level_first;
  logic [5:0]  quarter;
  logic [8:0]  row_words;
  logic [6:0]  span;
  logic [10:0] reach;
  logic        wide;
  logic        tall;
  logic [8:0]  start;
  logic [8:0]  remaining;
  logic [6:0]  count_next;
  logic        owns_next;
  logic [8:0]  header_start;
  logic [6:0]  header_count;
  logic        header_owns;
  logic [7:0]  credit_preset;
  logic [63:0] header_word;

  logic [7:0]  first_word [8];
  logic [8:0]  last_word [8];
  logic [7:0]  owns;
  // Keep the credits a packed array, so synthesis makes plain registers of them. As an unpacked
  // array they became a memory with write enables that are always high, and the clock gates on
  // those enables hid the rising clock edge from timing.
  logic [7:0][7:0] credit;
  logic [7:0]  credit_mid;
  logic [7:0]  credit_back;

  logic [7:0]  has_credit;
  logic        all_idle;
  logic [7:0]  spend;
  logic [7:0]  word_now;
  logic        beat_take;

  // Input queue and the beat at its front
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_kind;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  logic        current_valid;
  logic [1:0]  current_kind;
  logic [63:0] current_data;
  logic        current_last;

  // Route of the next pixel word
  logic [8:0]  route_word;
  logic [8:0]  route_word_next;
  logic [7:0]  route_targets;
  logic [7:0]  route_last;

  // Distributor and mid-strip registers
  logic [7:0]  dist_valid;
  logic [1:0]  dist_kind;
  logic [63:0] dist_data;
  logic [7:0]  dist_last;
  logic        dist_cfg_valid;
  logic [7:0]  dist_cfg_addr;
  logic [31:0] dist_cfg_data;
  logic [1:0]  send_kind;
  logic [63:0] send_data;
  logic [7:0]  send_last;
  logic        cfg_now;

  assign all_idle = &slice_idle;

  // Take each beat into the queue unless it goes straight on
  // The data registers load every valid beat at the write slot and only the pointers depend on the
  // decision, so the enables from the west edge stay short.
  assign current_valid = queue_count != 2'd0 || beat_valid;
  assign current_kind  = queue_count != 2'd0 ? queue_kind[queue_read] : beat_kind;
  assign current_data  = queue_count != 2'd0 ? queue_data[queue_read] : beat_data;
  assign current_last  = queue_count != 2'd0 ? queue_last[queue_read] : beat_last;

  assign queue_pop        = beat_take && queue_count != 2'd0;
  assign queue_push       = beat_valid && (queue_count != 2'd0 || !beat_take);
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (beat_valid && queue_write == 2'(i)) begin
        queue_data[i] <= beat_data;
        queue_kind[i] <= beat_kind;
        queue_last[i] <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_pop) begin
        queue_read <= queue_read == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_read + 2'd1;
      end
      if (queue_push) begin
        queue_write <= queue_write == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_write + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // Ready for a beat that the port takes two cycles from now
  // Count the port's own ready and this register as beats already on their way, since both were
  // granted before this cycle's decision reaches the west edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b1;
    end else begin
      beat_ready <= 3'(queue_count_next) + 3'(port_ready) + 3'(beat_ready) + 3'd1 <= 3'(QUEUE_DEPTH);
    end
  end

  // Tell the port when its header leaves, from registers only
  assign header_leaves = (state == HEADER && index == 4'd7) ||
                         (state == STREAM && all_idle && queue_count != 2'd0 && queue_kind[queue_read] == KIND_LOAD);
  assign load_open     = state == STREAM && all_idle && queue_count == 2'd0;

  // Route the next pixel word to every slice whose columns hold it
  always_comb begin
    if (state == HEADER) begin
      route_word_next = 9'd0;
    end else if (beat_take && state == STREAM && current_kind == KIND_PIXEL) begin
      route_word_next = current_last ? 9'd0 : route_word + 9'd1;
    end else begin
      route_word_next = route_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_word    <= 9'd0;
      route_targets <= 8'd0;
      route_last    <= 8'd0;
    end else begin
      route_word <= route_word_next;
      for (int k = 0; k < 8; k++) begin
        route_targets[k] <= owns[k] && route_word_next >= 9'(first_word[k]) && route_word_next <= last_word[k];
        route_last[k]    <= route_word_next == last_word[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      has_credit[k] = credit[k] != 8'd0;
    end
  end

  // Decide what enters the distributor register
  always_comb begin
    beat_take = 1'b0;
    word_now  = 8'd0;
    send_kind = current_kind;
    send_data = current_data;
    send_last = 8'd0;
    cfg_now   = 1'b0;
    case (state)
      STREAM: begin
        case (current_kind)
          KIND_PIXEL: begin
            if (current_valid && (route_targets & ~has_credit) == 8'd0) begin
              beat_take = 1'b1;
              word_now  = route_targets;
              send_last = route_last;
            end
          end
          KIND_DATA: begin
            beat_take = current_valid;
            word_now  = {8{current_valid}};
            send_last = {8{current_last}};
          end
          KIND_LOAD: begin
            beat_take = current_valid && all_idle;
            word_now  = {8{current_valid && all_idle}};
          end
          default: begin
          end
        endcase
      end
      THRESH: begin
        cfg_now = 1'b1;
      end
      HEADER: begin
        beat_take = index == 4'd7;
        word_now  = 8'd1 << index[2:0];
        send_kind = KIND_LEVEL;
        send_data = header_word;
      end
      default: begin
      end
    endcase
  end

  assign spend = current_kind == KIND_PIXEL && state == STREAM ? word_now : 8'd0;

  // Sequence thresholds and slice headers ahead of a level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= STREAM;
      index            <= 4'd0;
      level_open       <= 1'b0;
      thresholds_stale <= 1'b1;
    end else begin
      case (state)
        STREAM: begin
          if (current_valid && current_kind == KIND_LEVEL && all_idle && !level_open) begin
            if (current_data[40] && (commit_pending || thresholds_stale)) begin
              state <= COPY;
            end else begin
              state <= GEOM;
            end
          end
        end
        COPY: begin
          state            <= THRESH;
          index            <= 4'd0;
          thresholds_stale <= 1'b0;
        end
        THRESH: begin
          index <= index + 4'd1;
          if (index == 4'd15) begin
            state <= GEOM;
          end
        end
        GEOM: begin
          state <= PREP;
        end
        PREP: begin
          state <= HEADER;
          index <= 4'd0;
        end
        default: begin
          index <= index + 4'd1;
          if (index == 4'd7) begin
            state      <= STREAM;
            level_open <= 1'b1;
          end
        end
      endcase
      if (level_done) begin
        level_open <= 1'b0;
      end
    end
  end

  assign commit_take     = state == COPY;
  assign threshold_index = index;

  // Latch the level from its header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width        <= 11'd0;
      height       <= 11'd0;
      level_number <= 5'd0;
      level_first  <= 1'b0;
      level_final  <= 1'b0;
      quarter      <= 6'd0;
      row_words    <= 9'd0;
      span         <= 7'd0;
      reach        <= 11'd0;
      wide         <= 1'b0;
      tall         <= 1'b0;
      start        <= 9'd0;
    end else if (state == GEOM) begin
      width        <= current_data[10:0];
      height       <= current_data[26:16];
      level_number <= current_data[36:32];
      level_first  <= current_data[40];
      level_final  <= current_data[41];
      quarter      <= 6'((12'(current_data[10:0]) + 12'd63) >> 6);
      row_words    <= 9'((12'(current_data[10:0]) + 12'd7) >> 3);
      span         <= 7'((12'(current_data[10:0]) + 12'd63) >> 6) + 7'd3;
      reach        <= current_data[10:0] - 11'd24;
      wide         <= current_data[10:0] >= 11'd24;
      tall         <= current_data[26:16] >= 11'd64;
      start        <= 9'd0;
    end else if (state == PREP || state == HEADER) begin
      start <= start + 9'(quarter);
    end
  end

  // Work out each slice's stripe one cycle before its header goes out
  always_comb begin
    remaining = row_words - start;
    if (start >= row_words) begin
      count_next = 7'd0;
    end else if (remaining < 9'(span)) begin
      count_next = remaining[6:0];
    end else begin
      count_next = span;
    end
    owns_next = wide && tall && {start, 3'd0} <= 12'(reach);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_start <= 9'd0;
      header_count <= 7'd0;
      header_owns  <= 1'b0;
    end else if (state == PREP || state == HEADER) begin
      header_start <= start;
      header_count <= count_next;
      header_owns  <= owns_next;
    end
  end

  assign credit_preset = header_owns ? 8'({header_count, 2'd0} + {header_count, 1'd0}) : 8'd0;
  assign header_word   = {2'd0, 11'({header_start, 3'd0}), 9'({quarter, 3'd0}), level_final, level_first,
                          3'd0, level_number, 5'd0, height, 5'd0, width};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owns <= 8'd0;
      for (int k = 0; k < 8; k++) begin
        first_word[k] <= 8'd0;
        last_word[k]  <= 9'd0;
      end
    end else if (state == HEADER) begin
      owns[index[2:0]]       <= header_owns;
      first_word[index[2:0]] <= header_start[7:0];
      last_word[index[2:0]]  <= header_start + 9'(header_count) - 9'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stripe_words[8*k +: 8] = first_word[k];
    end
  end

  // Count line-buffer credits
  // Returned credits pass two registers because the farthest slice is most of the strip away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_mid  <= 8'd0;
      credit_back <= 8'd0;
      for (int k = 0; k < 8; k++) begin
        credit[k] <= 8'd0;
      end
    end else begin
      credit_mid  <= in_credit;
      credit_back <= credit_mid;
      for (int k = 0; k < 8; k++) begin
        if (state == HEADER && index[2:0] == 3'(k)) begin
          credit[k] <= credit_preset;
        end else begin
          credit[k] <= credit[k] + 8'(credit_back[k]) - 8'(spend[k]);
        end
      end
    end
  end

  // Distributor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid     <= 8'd0;
      dist_cfg_valid <= 1'b0;
    end else begin
      dist_valid     <= word_now;
      dist_cfg_valid <= cfg_now;
    end
  end

  always_ff @(posedge clk) begin
    if (word_now != 8'd0) begin
      dist_kind <= send_kind;
      dist_data <= send_data;
      dist_last <= send_last;
    end
    if (cfg_now) begin
      dist_cfg_addr <= {4'd0, index};
      dist_cfg_data <= threshold_value;
    end
  end

  // Mid-strip register: a valid and a last bit for each slice, and the shared fields once for each
  // half of the strip, so that each copy stands among its four slices. With one copy for all eight,
  // top run 2 missed setup by up to 161 ps at the slices farthest from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 8'd0;
    end else begin
      in_valid <= dist_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dist_valid != 8'd0) begin
      in_last <= dist_last;
    end
  end

  strip_stage #(.SLICES(8'b0011_0011)) u_west (
    .clk            (clk),
    .rst_n          (rst_n),
    .dist_valid     (dist_valid),
    .dist_kind      (dist_kind),
    .dist_data      (dist_data),
    .dist_cfg_valid (dist_cfg_valid),
    .dist_cfg_addr  (dist_cfg_addr),
    .dist_cfg_data  (dist_cfg_data),
    .in_kind        (in_kind[0]),
    .in_data        (in_data[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_data       (cfg_data[0])
  );

  strip_stage #(.SLICES(8'b1100_1100)) u_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .dist_valid     (dist_valid),
    .dist_kind      (dist_kind),
    .dist_data      (dist_data),
    .dist_cfg_valid (dist_cfg_valid),
    .dist_cfg_addr  (dist_cfg_addr),
    .dist_cfg_data  (dist_cfg_data),
    .in_kind        (in_kind[1]),
    .in_data        (in_data[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_data       (cfg_data[1])
  );

  // Words and writes on their way to each slice, for its clock gate
  assign send_now  = word_now | {8{cfg_now}};
  assign send_dist = dist_valid | {8{dist_cfg_valid}};
  assign send_mid  = in_valid | {{2{cfg_valid[1]}}, {2{cfg_valid[0]}}, {2{cfg_valid[1]}}, {2{cfg_valid[0]}}};

endmodule

// One half's copy of the mid-strip register's shared fields: the kind and data of the words for
// the slices that SLICES marks, and every threshold write. A module of its own, so that synthesis
// keeps both copies.
module strip_stage #(
  parameter logic [7:0] SLICES = 8'hFF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  dist_valid,
  input  logic [1:0]  dist_kind,
  input  logic [63:0] dist_data,
  input  logic        dist_cfg_valid,
  input  logic [7:0]  dist_cfg_addr,
  input  logic [31:0] dist_cfg_data,
  output logic [1:0]  in_kind,
  output logic [63:0] in_data,
  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= dist_cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((dist_valid & SLICES) != 8'd0) begin
      in_kind <= dist_kind;
      in_data <= dist_data;
    end
    if (dist_cfg_valid) begin
      cfg_addr <= dist_cfg_addr;
      cfg_data <= dist_cfg_data;
    end
  end

endmodule
