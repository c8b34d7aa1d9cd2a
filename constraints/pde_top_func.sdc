# pde_top functional mode

# Units are ps and fF, as in the kit's Liberty.

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan enable low, because it is 0 whenever the engine runs. The flow leaves it free, so that
# the same run also repairs hold on the shift paths.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable changes only between shift and capture at the tester's 10 ns, so while it is free
  # its tree across the die gets ten core periods for setup.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Pixel and weight stream from the scaler, west edge
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser[*]}]
set_input_delay {*}$core_outside -max 380 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 380 [get_ports pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_tready]

# Detection stream toward the vision DSP, east edge
set_output_delay {*}$core_outside -max 470 [get_ports {det_tdata[*] det_tvalid det_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {det_tdata[*] det_tvalid det_tlast}]
set_input_delay {*}$core_outside -max 470 [get_ports det_tready]
set_input_delay {*}$core_outside -min 0 [get_ports det_tready]

# Configuration ring, north edge
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]

# Scan access, timed here only while the flow leaves scan enable free. Chain 15 holds the ring
# domain's flip-flops and the others the core domain's.
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -max 380 $core_scan
set_input_delay {*}$core_outside -min 0 $core_scan
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max 380 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Scan outputs show chain data, which only shifting uses, and a chain leaves each slice through a
# lockup latch that opens half a cycle late. Nothing captures them while scan enable is low, so their
# paths are not timed in this mode.
set_false_path -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Both resets are asynchronous at the ports and reach only synchroniser inputs, one in their own
# domain and one in the other. Bound those paths to one core period and drop their hold checks.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock domain crossings
# Every crossing between the core and ring domains enters a two-flip-flop synchroniser or is held
# stable under a synchronised handshake, so it is bounded to one core period without a hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
