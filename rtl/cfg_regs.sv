// Configuration registers

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_down,

  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        core_ack,
  output logic        core_refuse,
  output logic [1:0]  core_status,
  output logic [31:0] core_rdata,

  input  logic [7:0]  busy,
  input  logic        framing_error,
  input  logic        detection_sent,
  input  logic        commit_take,
  output logic        commit_pending,
  input  logic [3:0]  threshold_index,
  output logic [31:0] threshold_value
);

  localparam logic [31:0] ENGINE_ID    = 32'h5044_4501;
  localparam logic [31:0] T1_RESET     = 32'h8000_0000;
  localparam logic [1:0]  STATUS_DONE  = 2'd0;
  localparam logic [1:0]  STATUS_BAD   = 2'd2;

  localparam logic [2:0]  DISARMED = 3'd0;
  localparam logic [2:0]  ARMED    = 3'd1;
  localparam logic [2:0]  EXECUTE  = 3'd2;
  localparam logic [2:0]  ACK      = 3'd3;
  localparam logic [2:0]  REFUSE   = 3'd4;
  localparam logic [2:0]  IGNORE   = 3'd5;

  logic        request_seen;
  logic [2:0]  state;
  logic [1:0]  settle;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;

  logic        framing;
  logic [31:0] detections;
  logic [31:0] thresholds_next [16];
  logic [31:0] thresholds [16];

  logic        execute_write;
  logic        writable;
  logic        readable;
  logic [31:0] read_value;

  // Synchronise the request
  // The synchroniser has no reset, so it shows the true request level right after a core reset.
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (ring_request),
    .data_out (request_seen)
  );

  // Four-phase handshake, core half
  // After a reset the core waits until the synchroniser shows every request raised before the reset ended,
  // and refuses those, so a write that the reset cut is never carried out later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= DISARMED;
      settle      <= 2'd0;
      core_ack    <= 1'b0;
      core_refuse <= 1'b0;
    end else if (ring_down) begin
      state       <= IGNORE;
      core_ack    <= 1'b0;
      core_refuse <= 1'b0;
    end else begin
      case (state)
        DISARMED: begin
          settle <= settle + 2'd1;
          if (request_seen) begin
            state       <= REFUSE;
            core_refuse <= 1'b1;
          end else if (settle == 2'd2) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (request_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state    <= ACK;
          core_ack <= 1'b1;
        end
        ACK: begin
          if (!request_seen) begin
            state    <= ARMED;
            core_ack <= 1'b0;
          end
        end
        REFUSE: begin
          if (!request_seen) begin
            state       <= ARMED;
            core_refuse <= 1'b0;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= ARMED;
          end
        end
      endcase
    end
  end

  // Capture the request, held stable by the ring node while it is raised
  always_ff @(posedge clk) begin
    if (state == ARMED && request_seen) begin
      held_write <= ring_write;
      held_addr  <= ring_addr;
      held_wdata <= ring_wdata;
    end
  end

  // Decode the address
  always_comb begin
    writable   = held_addr == 8'h02 || held_addr == 8'h04 || held_addr[7:4] == 4'h1;
    readable   = 1'b1;
    read_value = 32'd0;
    case (held_addr[7:4])
      4'h0: begin
        case (held_addr[3:0])
          4'h0: read_value = ENGINE_ID;
          4'h1: read_value = {22'd0, commit_pending, framing, busy};
          4'h2: read_value = 32'd0;
          4'h3: read_value = detections;
          4'h4: read_value = 32'd0;
          default: readable = 1'b0;
        endcase
      end
      4'h1: read_value = thresholds_next[held_addr[3:0]];
      4'h2: read_value = thresholds[held_addr[3:0]];
      default: readable = 1'b0;
    endcase
  end

  assign execute_write = state == EXECUTE && !ring_down && held_write && writable;

  // Answer, held until the next request
  always_ff @(posedge clk) begin
    if (state == EXECUTE && !ring_down) begin
      if (held_write) begin
        core_status <= writable ? STATUS_DONE : STATUS_BAD;
        core_rdata  <= 32'd0;
      end else begin
        core_status <= readable ? STATUS_DONE : STATUS_BAD;
        core_rdata  <= read_value;
      end
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      framing        <= 1'b0;
      detections     <= 32'd0;
      for (int r = 0; r < 16; r++) begin
        thresholds_next[r] <= r == 15 ? 32'd0 : T1_RESET;
        thresholds[r]      <= r == 15 ? 32'd0 : T1_RESET;
      end
    end else begin
      if (commit_take && commit_pending) begin
        commit_pending <= 1'b0;
        for (int r = 0; r < 16; r++) begin
          thresholds[r] <= thresholds_next[r];
        end
      end
      if (execute_write && held_addr == 8'h02 && held_wdata[0]) begin
        commit_pending <= 1'b1;
      end
      if (execute_write && held_addr == 8'h04 && held_wdata[0]) begin
        framing <= 1'b0;
      end
      if (framing_error) begin
        framing <= 1'b1;
      end
      if (execute_write && held_addr[7:4] == 4'h1) begin
        thresholds_next[held_addr[3:0]] <= held_wdata;
      end
      if (detection_sent) begin
        detections <= detections + 32'd1;
      end
    end
  end

  assign threshold_value = thresholds[threshold_index];

endmodule
