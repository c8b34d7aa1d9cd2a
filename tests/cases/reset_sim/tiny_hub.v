// Top netlist with two block instances and two reset domains, for the reset simulation self-test

module tiny_hub (busy,
    core_clk,
    core_rst_n,
    det_tready,
    det_tvalid,
    pix_tready,
    pix_tvalid,
    ring_clk,
    ring_in_valid,
    ring_out_valid,
    ring_rst_n,
    scan_en,
    det_tdata,
    pix_tdata,
    scan_in,
    scan_out);
 output busy;
 input core_clk;
 input core_rst_n;
 input det_tready;
 output det_tvalid;
 output pix_tready;
 input pix_tvalid;
 input ring_clk;
 input ring_in_valid;
 output ring_out_valid;
 input ring_rst_n;
 input scan_en;
 output [1:0] det_tdata;
 input [1:0] pix_tdata;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire node_rst_early_n;
 wire node_rst_n;
 wire credit0;
 wire credit1;
 wire valid0;
 wire valid1;
 wire busy0;
 wire busy1;
 wire [1:0] data0;
 wire [1:0] data1;
 wire ring_next;
 wire ring_valid_n;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 DFFHQNx1_ASAP7_75t_R reset_sync0 (.CLK(core_clk),
    .D(core_rst_n),
    .QN(node_rst_early_n));
 DFFHQNx1_ASAP7_75t_R reset_sync1 (.CLK(core_clk),
    .D(node_rst_early_n),
    .QN(node_rst_n));
 tiny_node u_node0 (.busy(busy0),
    .core_clk(core_clk),
    .det_ready(det_tready),
    .det_valid(valid0),
    .in_credit(credit0),
    .in_valid(pix_tvalid),
    .rst_n(node_rst_n),
    .scan_en(scan_en),
    .det_data({data0[1],
    data0[0]}),
    .in_data({pix_tdata[1],
    pix_tdata[0]}),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]));
 tiny_node u_node1 (.busy(busy1),
    .core_clk(core_clk),
    .det_ready(det_tready),
    .det_valid(valid1),
    .in_credit(credit1),
    .in_valid(pix_tvalid),
    .rst_n(node_rst_n),
    .scan_en(scan_en),
    .det_data({data1[1],
    data1[0]}),
    .in_data({pix_tdata[1],
    pix_tdata[0]}),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]));
 AND2x2_ASAP7_75t_R ready_join (.A(credit0),
    .B(credit1),
    .Y(pix_tready));
 OR2x2_ASAP7_75t_R valid_join (.A(valid0),
    .B(valid1),
    .Y(det_tvalid));
 OR2x2_ASAP7_75t_R busy_join (.A(busy0),
    .B(busy1),
    .Y(busy));
 OR2x2_ASAP7_75t_R data_join0 (.A(data0[0]),
    .B(data1[0]),
    .Y(det_tdata[0]));
 OR2x2_ASAP7_75t_R data_join1 (.A(data0[1]),
    .B(data1[1]),
    .Y(det_tdata[1]));
 AND2x2_ASAP7_75t_R ring_reset (.A(ring_rst_n),
    .B(ring_in_valid),
    .Y(ring_next));
 DFFHQNx1_ASAP7_75t_R ring_valid_reg (.CLK(ring_clk),
    .D(ring_next),
    .QN(ring_valid_n));
 INVx1_ASAP7_75t_R ring_valid_inv (.A(ring_valid_n),
    .Y(ring_out_valid));
endmodule
