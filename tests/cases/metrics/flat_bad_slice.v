// Slice stand-in whose register-to-register path misses the bad case's period

module pde_slice (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire first_q;
  wire stage_1;
  wire stage_2;
  wire stage_3;
  wire stage_4;
  wire stage_5;
  wire stage_6;

  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(core_clk), .D(data_in), .QN(first_q));
  INVx1_ASAP7_75t_R invert_1 (.A(first_q), .Y(stage_1));
  INVx1_ASAP7_75t_R invert_2 (.A(stage_1), .Y(stage_2));
  INVx1_ASAP7_75t_R invert_3 (.A(stage_2), .Y(stage_3));
  INVx1_ASAP7_75t_R invert_4 (.A(stage_3), .Y(stage_4));
  INVx1_ASAP7_75t_R invert_5 (.A(stage_4), .Y(stage_5));
  INVx1_ASAP7_75t_R invert_6 (.A(stage_5), .Y(stage_6));
  DFFHQNx1_ASAP7_75t_R last_reg (.CLK(core_clk), .D(stage_6), .QN(data_out));

endmodule
