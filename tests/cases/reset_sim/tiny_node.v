// Block netlist with every control flop reset, for the reset simulation self-test

module tiny_node (busy,
    core_clk,
    det_ready,
    det_valid,
    in_credit,
    in_valid,
    rst_n,
    scan_en,
    det_data,
    in_data,
    scan_in,
    scan_out);
 output busy;
 input core_clk;
 input det_ready;
 output det_valid;
 output in_credit;
 input in_valid;
 input rst_n;
 input scan_en;
 output [1:0] det_data;
 input [1:0] in_data;
 input scan_in;
 output scan_out;

 wire credit_n;
 wire valid_hold;
 wire valid_next;
 wire valid_n;
 wire ready_n;
 wire busy_seen;
 wire busy_next;
 wire busy_n;
 wire data_clk;
 wire data_in0_n;
 wire data_in1_n;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 DFFHQNx1_ASAP7_75t_R credit_reg (.CLK(core_clk),
    .D(rst_n),
    .QN(credit_n));
 INVx1_ASAP7_75t_R credit_inv (.A(credit_n),
    .Y(in_credit));
 INVx1_ASAP7_75t_R ready_inv (.A(det_ready),
    .Y(ready_n));
 AO21x1_ASAP7_75t_R valid_hold_gate (.A1(det_valid),
    .A2(ready_n),
    .B(in_valid),
    .Y(valid_hold));
 AND2x2_ASAP7_75t_R valid_reset (.A(rst_n),
    .B(valid_hold),
    .Y(valid_next));
 SDFHx1_ASAP7_75t_R valid_reg (.CLK(core_clk),
    .D(valid_next),
    .SE(scan_en),
    .SI(scan_in),
    .QN(valid_n));
 INVx1_ASAP7_75t_R valid_inv (.A(valid_n),
    .Y(det_valid));
 OR2x2_ASAP7_75t_R busy_set (.A(in_valid),
    .B(busy),
    .Y(busy_seen));
 AND2x2_ASAP7_75t_R busy_reset (.A(rst_n),
    .B(busy_seen),
    .Y(busy_next));
 SDFHx1_ASAP7_75t_R busy_reg (.CLK(core_clk),
    .D(busy_next),
    .SE(scan_en),
    .SI(valid_n),
    .QN(busy_n));
 INVx1_ASAP7_75t_R busy_inv (.A(busy_n),
    .Y(busy));
 ICGx1_ASAP7_75t_R data_gate (.CLK(core_clk),
    .ENA(in_valid),
    .SE(scan_en),
    .GCLK(data_clk));
 INVx1_ASAP7_75t_R data_inv0 (.A(in_data[0]),
    .Y(data_in0_n));
 INVx1_ASAP7_75t_R data_inv1 (.A(in_data[1]),
    .Y(data_in1_n));
 DFFHQNx1_ASAP7_75t_R data_reg0 (.CLK(data_clk),
    .D(data_in0_n),
    .QN(det_data[0]));
 DFFHQNx1_ASAP7_75t_R data_reg1 (.CLK(data_clk),
    .D(data_in1_n),
    .QN(det_data[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(busy_n),
    .Y(scan_out));
endmodule
