// Port budget case for a delay that is not a number

module case_slice #(
  parameter int CHAINS = 2
) (
  input  logic              clock,
  input  logic              reset_n,

  // Data
  input  logic              data_valid,
  input  logic [7:0]        data_in,
  output logic [7:0]        data_out,
  output logic              ready,

  // Test
  input  logic              test_mode,
  input  logic [CHAINS-1:0] chain_in,
  output logic [CHAINS-1:0] chain_out
);

  assign data_out = data_in;
  assign ready = data_valid & reset_n;
  assign chain_out = test_mode ? chain_in : '0;

endmodule
