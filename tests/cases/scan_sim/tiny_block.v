// Two-chain block for the scan simulation self-test

module tiny_block (clk,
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

 wire a0;
 wire a1;
 wire b0;
 wire b0_late;
 wire b1;
 wire b2;
 wire enable_off;
 wire gated_clk;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk),
    .D(a0),
    .SE(scan_en),
    .SI(a0),
    .QN(a1));
 SDFHx2_ASAP7_75t_R f2 (.CLK(clk),
    .D(a1),
    .SE(scan_en),
    .SI(a1),
    .QN(scan_out[0]));
 TIELOx1_ASAP7_75t_R tie_enable (.L(enable_off));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(enable_off),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R g0 (.CLK(gated_clk),
    .D(a1),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0));
 BUFx2_ASAP7_75t_R hold_buffer (.A(b0),
    .Y(b0_late));
 SDFHx1_ASAP7_75t_R g1 (.CLK(gated_clk),
    .D(b0),
    .SE(scan_en),
    .SI(b0_late),
    .QN(b1));
 SDFHx1_ASAP7_75t_R g2 (.CLK(gated_clk),
    .D(b1),
    .SE(scan_en),
    .SI(b1),
    .QN(b2));
 SDFHx1_ASAP7_75t_R g3 (.CLK(gated_clk),
    .D(b2),
    .SE(scan_en),
    .SI(b2),
    .QN(scan_out[1]));
 assign data_out = b2;
endmodule
