// Reset synchronisers

module reset_sync (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  output logic       core_port_rst_n,
  output logic       core_logic_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       ring_node_rst_n,
  output logic       ring_down_core,
  output logic       core_down_ring
);

  logic ring_up_core;
  logic core_up_ring;

  // Synchronise each reset in its own domain
  sync_2ff u_core_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_port_rst_n)
  );

  sync_2ff u_ring_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_node_rst_n)
  );

  // Reset the core logic and the slices one cycle after the port registers
  always_ff @(posedge core_clk) begin
    core_logic_rst_n <= core_port_rst_n;
    slice_rst_n      <= {8{core_port_rst_n}};
  end

  // Tell each domain that the other one is in reset
  // Take the other domain's synchronised reset rather than its pin, so that a pulse which that domain
  // never samples reaches neither half of the register handshake. These synchronisers run through the
  // other domain's reset, so they always show the current state.
  sync_2ff u_ring_in_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (ring_node_rst_n),
    .data_out (ring_up_core)
  );

  sync_2ff u_core_in_ring (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (core_logic_rst_n),
    .data_out (core_up_ring)
  );

  assign ring_down_core = !ring_up_core;
  assign core_down_ring = !core_up_ring;

endmodule
