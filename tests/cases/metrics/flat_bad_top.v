// Top stand-in with two slice instances in series

module pde_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire between;

  pde_slice u_slice0 (.core_clk(core_clk), .data_in(data_in), .data_out(between));
  pde_slice u_slice1 (.core_clk(core_clk), .data_in(between), .data_out(data_out));

endmodule
