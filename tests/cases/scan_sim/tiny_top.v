// Top with one chain through both block chains, for the scan simulation self-test

module tiny_top (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire t0;
 wire t1;
 wire lockup_in;
 wire lockup_middle;
 wire lockup_out;
 wire block_out0;
 wire block_out1;
 wire block_data;
 wire enable_off;
 wire block_clk;

 TIELOx1_ASAP7_75t_R tie_enable (.L(enable_off));
 ICGx1_ASAP7_75t_R block_gate (.CLK(clk),
    .ENA(enable_off),
    .SE(scan_en),
    .GCLK(block_clk));
 SDFHx1_ASAP7_75t_R t0_reg (.CLK(clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(t0));
 SDFHx1_ASAP7_75t_R t1_reg (.CLK(clk),
    .D(t0),
    .SE(scan_en),
    .SI(t0),
    .QN(t1));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clk),
    .D(t1),
    .Q(lockup_in));
 tiny_block u_block (.clk(block_clk),
    .scan_en(scan_en),
    .data_in(t1),
    .data_out(block_data),
    .scan_in({lockup_middle,
    lockup_in}),
    .scan_out({block_out1,
    block_out0}));
 DLLx1_ASAP7_75t_R scan_lockup_0_1 (.CLK(block_clk),
    .D(block_out0),
    .Q(lockup_middle));
 DLLx1_ASAP7_75t_R scan_lockup_0_2 (.CLK(block_clk),
    .D(block_out1),
    .Q(lockup_out));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(lockup_out),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R ring_reg (.CLK(clk),
    .D(block_data),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(scan_out[1]));
 assign data_out = t1;
endmodule
