// Mandalay-PDE top level

module pde_top #(
  parameter logic [7:0] RING_NODE = 8'h21
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] pix_tdata,
  input  logic [1:0]  pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  output logic [63:0] det_tdata,
  output logic        det_tlast,
  output logic        det_tvalid,
  input  logic        det_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,

  input  logic        scan_en,
  input  logic [32:0] scan_in,
  output logic [32:0] scan_out
);

  // Resets
  logic         core_port_rst_n;
  logic         core_logic_rst_n;
  logic [7:0]   slice_rst_n;
  logic         ring_node_rst_n;
  logic         ring_down_core;
  logic         core_down_ring;

  // Stream
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         beat_ready;
  logic         header_leaves;
  logic         load_open;
  logic         framing_error;

  // Slice inputs
  logic [7:0]       in_valid;
  logic [1:0][1:0]  in_kind;
  logic [1:0][63:0] in_data;
  logic [7:0]       in_last;
  logic [7:0]       in_credit;
  logic [1:0]       cfg_valid;
  logic [1:0][7:0]  cfg_addr;
  logic [1:0][31:0] cfg_data;

  // Slice outputs
  logic [7:0]   slice_det_valid;
  logic [511:0] slice_det_data;
  logic [431:0] slice_det_fields;
  logic [7:0]   slice_det_ready;
  logic [7:0]   busy;
  logic [7:0]   busy_q;
  logic [7:0]   slice_idle;
  logic [7:0]   slice_clk;
  logic [7:0]   send_now;
  logic [7:0]   send_dist;
  logic [7:0]   send_mid;

  // Levels and thresholds
  logic         level_done;
  logic [4:0]   level_number;
  logic         level_final;
  logic [63:0]  stripe_words;
  logic         detection_sent;
  logic         commit_pending;
  logic         commit_take;
  logic [3:0]   threshold_index;
  logic [31:0]  threshold_value;

  // Ring handshake
  logic         ring_request;
  logic         ring_write;
  logic [7:0]   ring_addr;
  logic [31:0]  ring_wdata;
  logic         core_ack;
  logic         core_refuse;
  logic [1:0]   core_status;
  logic [31:0]  core_rdata;

  // Join slice chain n mod 4 of slice n div 4 to scan port n
  // The flow adds the top's own flip-flops and the lockup latches to these chains, and builds
  // chain 32 from the ring flip-flops, after synthesis.
  assign scan_out[32] = 1'b0;

  reset_sync u_reset_sync (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .core_port_rst_n  (core_port_rst_n),
    .core_logic_rst_n (core_logic_rst_n),
    .slice_rst_n      (slice_rst_n),
    .ring_node_rst_n  (ring_node_rst_n),
    .ring_down_core   (ring_down_core),
    .core_down_ring   (core_down_ring)
  );

  pix_in u_pix_in (
    .clk             (core_clk),
    .port_rst_n      (core_port_rst_n),
    .rst_n           (core_logic_rst_n),
    .pix_tdata       (pix_tdata),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (pix_tready),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .header_leaves   (header_leaves),
    .load_open       (load_open),
    .framing_error   (framing_error)
  );

  stripe_dist u_stripe_dist (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .port_ready      (pix_tready),
    .beat_ready      (beat_ready),
    .header_leaves   (header_leaves),
    .load_open       (load_open),
    .slice_idle      (slice_idle),
    .in_credit       (in_credit),
    .level_done      (level_done),
    .level_number    (level_number),
    .level_final     (level_final),
    .stripe_words    (stripe_words),
    .commit_pending  (commit_pending),
    .commit_take     (commit_take),
    .threshold_index (threshold_index),
    .threshold_value (threshold_value),
    .send_now        (send_now),
    .send_dist       (send_dist),
    .send_mid        (send_mid),
    .in_valid        (in_valid),
    .in_kind         (in_kind),
    .in_data         (in_data),
    .in_last         (in_last),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  slice_clock u_slice_clock (
    .clk        (core_clk),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_logic_rst_n),
    .scan_en    (scan_en),
    .send_now   (send_now),
    .send_dist  (send_dist),
    .send_mid   (send_mid),
    .busy       (busy),
    .busy_q     (busy_q),
    .slice_idle (slice_idle),
    .slice_clk  (slice_clk)
  );

  // Take kind[1:0], level, x[7:2], y[10:2] and score of each slice's record
  // The slice drives its other det_data bits from constants, which would leave merger registers
  // without a timed path, so they stay unconnected and the merger puts the zeros back.
  for (genvar k = 0; k < 8; k++) begin : g_fields
    assign slice_det_fields[54*k +: 54] = {slice_det_data[64*k+56 +: 7], slice_det_data[64*k+46 +: 6],
                                           slice_det_data[64*k+34 +: 9], slice_det_data[64*k +: 32]};
  end

  det_merge u_det_merge (
    .clk            (core_clk),
    .port_rst_n     (core_port_rst_n),
    .rst_n          (core_logic_rst_n),
    .slice_valid    (slice_det_valid),
    .slice_fields   (slice_det_fields),
    .slice_ready    (slice_det_ready),
    .stripe_words   (stripe_words),
    .level_number   (level_number),
    .level_final    (level_final),
    .det_tdata      (det_tdata),
    .det_tlast      (det_tlast),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .level_done     (level_done),
    .detection_sent (detection_sent)
  );

  cfg_regs u_cfg_regs (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .ring_down       (ring_down_core),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .core_ack        (core_ack),
    .core_refuse     (core_refuse),
    .core_status     (core_status),
    .core_rdata      (core_rdata),
    .busy            (busy_q),
    .framing_error   (framing_error),
    .detection_sent  (detection_sent),
    .commit_take     (commit_take),
    .commit_pending  (commit_pending),
    .threshold_index (threshold_index),
    .threshold_value (threshold_value)
  );

  ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_node_rst_n),
    .core_down      (core_down_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_request   (ring_request),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .core_ack       (core_ack),
    .core_refuse    (core_refuse),
    .core_status    (core_status),
    .core_rdata     (core_rdata)
  );

  // Slices
  pde_slice u_slice0 (
    .core_clk  (slice_clk[0]),
    .rst_n     (slice_rst_n[0]),
    .in_valid  (in_valid[0]),
    .in_kind   (in_kind[0]),
    .in_data   (in_data[0]),
    .in_last   (in_last[0]),
    .in_credit (in_credit[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_data  (cfg_data[0]),
    .det_valid (slice_det_valid[0]),
    .det_data  (slice_det_data[63:0]),
    .det_ready (slice_det_ready[0]),
    .busy      (busy[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  pde_slice u_slice1 (
    .core_clk  (slice_clk[1]),
    .rst_n     (slice_rst_n[1]),
    .in_valid  (in_valid[1]),
    .in_kind   (in_kind[0]),
    .in_data   (in_data[0]),
    .in_last   (in_last[1]),
    .in_credit (in_credit[1]),
    .cfg_valid (cfg_valid[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_data  (cfg_data[0]),
    .det_valid (slice_det_valid[1]),
    .det_data  (slice_det_data[127:64]),
    .det_ready (slice_det_ready[1]),
    .busy      (busy[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  pde_slice u_slice2 (
    .core_clk  (slice_clk[2]),
    .rst_n     (slice_rst_n[2]),
    .in_valid  (in_valid[2]),
    .in_kind   (in_kind[1]),
    .in_data   (in_data[1]),
    .in_last   (in_last[2]),
    .in_credit (in_credit[2]),
    .cfg_valid (cfg_valid[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_data  (cfg_data[1]),
    .det_valid (slice_det_valid[2]),
    .det_data  (slice_det_data[191:128]),
    .det_ready (slice_det_ready[2]),
    .busy      (busy[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  pde_slice u_slice3 (
    .core_clk  (slice_clk[3]),
    .rst_n     (slice_rst_n[3]),
    .in_valid  (in_valid[3]),
    .in_kind   (in_kind[1]),
    .in_data   (in_data[1]),
    .in_last   (in_last[3]),
    .in_credit (in_credit[3]),
    .cfg_valid (cfg_valid[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_data  (cfg_data[1]),
    .det_valid (slice_det_valid[3]),
    .det_data  (slice_det_data[255:192]),
    .det_ready (slice_det_ready[3]),
    .busy      (busy[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  pde_slice u_slice4 (
    .core_clk  (slice_clk[4]),
    .rst_n     (slice_rst_n[4]),
    .in_valid  (in_valid[4]),
    .in_kind   (in_kind[0]),
    .in_data   (in_data[0]),
    .in_last   (in_last[4]),
    .in_credit (in_credit[4]),
    .cfg_valid (cfg_valid[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_data  (cfg_data[0]),
    .det_valid (slice_det_valid[4]),
    .det_data  (slice_det_data[319:256]),
    .det_ready (slice_det_ready[4]),
    .busy      (busy[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  pde_slice u_slice5 (
    .core_clk  (slice_clk[5]),
    .rst_n     (slice_rst_n[5]),
    .in_valid  (in_valid[5]),
    .in_kind   (in_kind[0]),
    .in_data   (in_data[0]),
    .in_last   (in_last[5]),
    .in_credit (in_credit[5]),
    .cfg_valid (cfg_valid[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_data  (cfg_data[0]),
    .det_valid (slice_det_valid[5]),
    .det_data  (slice_det_data[383:320]),
    .det_ready (slice_det_ready[5]),
    .busy      (busy[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  pde_slice u_slice6 (
    .core_clk  (slice_clk[6]),
    .rst_n     (slice_rst_n[6]),
    .in_valid  (in_valid[6]),
    .in_kind   (in_kind[1]),
    .in_data   (in_data[1]),
    .in_last   (in_last[6]),
    .in_credit (in_credit[6]),
    .cfg_valid (cfg_valid[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_data  (cfg_data[1]),
    .det_valid (slice_det_valid[6]),
    .det_data  (slice_det_data[447:384]),
    .det_ready (slice_det_ready[6]),
    .busy      (busy[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  pde_slice u_slice7 (
    .core_clk  (slice_clk[7]),
    .rst_n     (slice_rst_n[7]),
    .in_valid  (in_valid[7]),
    .in_kind   (in_kind[1]),
    .in_data   (in_data[1]),
    .in_last   (in_last[7]),
    .in_credit (in_credit[7]),
    .cfg_valid (cfg_valid[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_data  (cfg_data[1]),
    .det_valid (slice_det_valid[7]),
    .det_data  (slice_det_data[511:448]),
    .det_ready (slice_det_ready[7]),
    .busy      (busy[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

endmodule
