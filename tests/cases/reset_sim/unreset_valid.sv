// Output stage whose valid flag has no reset

module unreset_valid (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       in_ready,

  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic       out_ready
);

  // Ready comes out of reset low
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= !out_valid || out_ready;
  end

  // The flag is only set and cleared by transfers, so it keeps its power-up value
  always_ff @(posedge clk) begin
    if (in_valid && in_ready)
      out_valid <= 1'b1;
    else if (out_valid && out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready)
      out_data <= in_data;
  end

endmodule
