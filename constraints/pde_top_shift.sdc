# pde_top scan shift mode

# Units are ps and fF, as in the kit's Liberty.

# Core and ring clocks at the tester's shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan enable high, because this mode only shifts the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains, north edge. Chains 0 to 31 hold the core domain's flip-flops and chain 32 the ring
# domain's.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[32]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[32]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[32]}]

# Functional ports, idle while shifting
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser[*] det_tready}]
set_input_delay {*}$core_outside -max 470 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 470 [get_ports {pix_tready det_tdata[*] det_tvalid det_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {pix_tready det_tdata[*] det_tvalid det_tlast}]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]

# Asynchronous resets
# Both resets are asynchronous at the ports and feed only their own domain's synchronisers, as in
# the functional mode, so they keep the same bound without a hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock domain crossings
# Functional crossings between the domains stay bounded while shifting, and no chain crosses them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
