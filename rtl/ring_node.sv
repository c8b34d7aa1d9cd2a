// Configuration ring node

module ring_node #(
  parameter logic [7:0] RING_NODE = 8'h21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_down,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,

  output logic        ring_request,
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        core_ack,
  input  logic        core_refuse,
  input  logic [1:0]  core_status,
  input  logic [31:0] core_rdata
);

  localparam logic [7:0] CONTROLLER   = 8'h00;
  localparam logic [7:0] CMD_WRITE    = 8'h01;
  localparam logic [7:0] CMD_READ     = 8'h02;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_CMD   = 2'd3;

  localparam logic [1:0] NONE    = 2'd0;
  localparam logic [1:0] OWN     = 2'd1;
  localparam logic [1:0] FOREIGN = 2'd2;

  // Input stages
  logic [7:0]  early_data;
  logic        early_valid;
  logic        early_sop;
  logic [7:0]  byte_data;
  logic        byte_valid;
  logic        byte_sop;

  // Packet parser
  logic [1:0]  packet;
  logic        packet_start;
  logic        own_start;
  logic        own_byte;
  logic        foreign_byte;
  logic        own_end;
  logic [2:0]  byte_count;
  logic [7:0]  packet_cmd;
  logic [7:0]  packet_addr;
  logic [31:0] packet_data;
  logic        packet_dropped;
  logic        packet_complete;
  logic        accept;

  // Request and response
  logic        held;
  logic        waiting;
  logic        ack_seen;
  logic        refuse_seen;
  logic [2:0]  down_count;
  logic        down_long;
  logic        answer_ready;
  logic [6:0]  answer_cmd;
  logic [7:0]  answer_addr;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic        sending;
  logic [2:0]  send_index;
  logic        send_start;
  logic        send_byte;
  logic [7:0]  answer_byte;

  // Forwarding queue
  logic [8:0]  queue [8];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  // Delay the ring input as long as the reset synchroniser
  // A byte that arrives in the first cycle after the ring reset ends then reaches the node as it leaves reset.
  always_ff @(posedge clk) begin
    early_data  <= ring_in_data;
    early_valid <= ring_in_valid;
    early_sop   <= ring_in_sop;
    byte_data   <= early_data;
    byte_valid  <= early_valid;
    byte_sop    <= early_sop;
  end

  // Sort bytes into own and foreign packets
  assign packet_start = byte_valid && byte_sop;
  assign own_start    = packet_start && byte_data == RING_NODE;
  assign own_byte     = byte_valid && (packet_start ? own_start : packet == OWN);
  assign foreign_byte = byte_valid && !own_byte;
  assign own_end      = packet == OWN && (!byte_valid || byte_sop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet <= NONE;
    end else if (!byte_valid) begin
      packet <= NONE;
    end else if (packet_start) begin
      packet <= own_start ? OWN : FOREIGN;
    end else if (packet == NONE) begin
      packet <= FOREIGN;
    end
  end

  // Collect the bytes of an own packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_count     <= 3'd0;
      packet_cmd     <= 8'd0;
      packet_addr    <= 8'd0;
      packet_data    <= 32'd0;
      packet_dropped <= 1'b0;
    end else if (own_start) begin
      byte_count     <= 3'd1;
      packet_cmd     <= 8'd0;
      packet_addr    <= 8'd0;
      packet_data    <= 32'd0;
      packet_dropped <= held || accept;
    end else if (own_byte) begin
      if (byte_count != 3'd7) begin
        byte_count <= byte_count + 3'd1;
      end
      case (byte_count)
        3'd1: packet_cmd <= byte_data;
        3'd2: packet_addr <= byte_data;
        3'd3: packet_data[7:0] <= byte_data;
        3'd4: packet_data[15:8] <= byte_data;
        3'd5: packet_data[23:16] <= byte_data;
        3'd6: packet_data[31:24] <= byte_data;
        default: begin
        end
      endcase
    end
  end

  assign packet_complete = (packet_cmd == CMD_WRITE && byte_count == 3'd7) ||
                           (packet_cmd == CMD_READ && byte_count >= 3'd3);
  assign accept          = own_end && !packet_dropped;

  // Hold the request stable while it is raised
  always_ff @(posedge clk) begin
    if (accept) begin
      ring_write <= packet_cmd == CMD_WRITE;
      ring_addr  <= packet_addr;
      ring_wdata <= packet_data;
    end
  end

  // Four-phase handshake, ring half
  sync_2ff u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  sync_2ff u_refuse_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (core_refuse),
    .data_out (refuse_seen)
  );

  // Count how long a raised request has seen the core in reset
  // The indication can stay high for two cycles after a short reset that ended before the request was raised,
  // and the core may then carry the request out, so only a longer indication ends the request.
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_request || !core_down) begin
      down_count <= 3'd0;
    end else if (!down_long) begin
      down_count <= down_count + 3'd1;
    end
  end

  assign down_long = down_count == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= 1'b0;
      waiting      <= 1'b0;
      ring_request <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (accept) begin
        held         <= 1'b1;
        waiting      <= packet_complete && !core_down;
        answer_ready <= !packet_complete || core_down;
      end
      if (ring_request && (ack_seen || refuse_seen || down_long)) begin
        ring_request <= 1'b0;
        answer_ready <= 1'b1;
      end
      if (waiting && core_down) begin
        waiting      <= 1'b0;
        answer_ready <= 1'b1;
      end else if (waiting && !ack_seen && !refuse_seen) begin
        waiting      <= 1'b0;
        ring_request <= 1'b1;
      end
      if (send_byte && send_index == 3'd7) begin
        held         <= 1'b0;
        answer_ready <= 1'b0;
      end
    end
  end

  // Fill in the answer
  always_ff @(posedge clk) begin
    if (accept) begin
      answer_cmd    <= packet_cmd[6:0];
      answer_addr   <= packet_addr;
      answer_status <= packet_complete ? STATUS_BUSY : STATUS_CMD;
      answer_data   <= 32'd0;
    end
    if (ring_request && ack_seen) begin
      answer_status <= core_status;
      answer_data   <= core_rdata;
    end else if (ring_request && (refuse_seen || down_long)) begin
      answer_status <= STATUS_BUSY;
      answer_data   <= 32'd0;
    end
  end

  // Send the answer into a gap with nothing queued
  assign send_start = answer_ready && !sending && queue_count == 4'd0 && !foreign_byte;
  assign send_byte  = sending || send_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      send_index <= 3'd0;
    end else if (send_byte) begin
      sending    <= send_index != 3'd7;
      send_index <= send_index + 3'd1;
    end
  end

  always_comb begin
    case (send_index)
      3'd0: answer_byte = CONTROLLER;
      3'd1: answer_byte = {1'b1, answer_cmd};
      3'd2: answer_byte = answer_addr;
      3'd3: answer_byte = {6'd0, answer_status};
      3'd4: answer_byte = answer_data[7:0];
      3'd5: answer_byte = answer_data[15:8];
      3'd6: answer_byte = answer_data[23:16];
      default: answer_byte = answer_data[31:24];
    endcase
  end

  // Queue foreign bytes behind an answer or behind earlier queued bytes
  assign queue_pop  = !send_byte && queue_count != 4'd0;
  assign queue_push = foreign_byte && (send_byte || queue_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= {byte_sop, byte_data};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (send_byte) begin
      ring_out_valid <= 1'b1;
      ring_out_sop   <= send_index == 3'd0;
      ring_out_data  <= answer_byte;
    end else if (queue_pop) begin
      ring_out_valid <= 1'b1;
      ring_out_sop   <= queue[queue_read][8];
      ring_out_data  <= queue[queue_read][7:0];
    end else begin
      ring_out_valid <= foreign_byte;
      ring_out_sop   <= foreign_byte && byte_sop;
      ring_out_data  <= foreign_byte ? byte_data : 8'd0;
    end
  end

endmodule
