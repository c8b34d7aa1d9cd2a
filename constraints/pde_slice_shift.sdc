# pde_slice scan shift mode

# Units are ps and fF, as in the kit's Liberty.

# Core clock at the tester's shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a single typical view that serves every corner, so their derate is doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128}]

# Hold scan enable high, because this mode only shifts the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
# The driver is left out while the block's timing views are written, because write_timing_model would count it into every arc.
if {![info exists ::pde_abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Limit fanout so that placement's repair splits wide nets. Slice runs 13 and 14 ended with 42 pins
# over the slew limit on three buffered nets of 27 to 35 loads, which the routed repair timed on
# estimated wires and left.
set_max_fanout 24 [current_design]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chain ports
# Every scan input comes from a lockup latch in the top's strip, which opens on the falling edge,
# so data arrives between 4.9 and 5.6 ns. Every scan output ends a chain and drives the top's own
# scan_out port, whose output delay is 5 ns. The extra 1 ns covers the top's route from the slice's
# pins to the ports over the middle channel, at most about 630 um from u_slice3 or u_slice4 with
# its repeaters. The route only adds delay, so the hold budget stays at the port's 0.
set_input_delay {*}$outside -max 5600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 4900 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, idle while shifting
set strip_inputs [get_ports {rst_n in_valid in_kind[*] in_data[*] in_last cfg_valid cfg_addr[*] cfg_data[*] det_ready}]
set_input_delay {*}$outside -max 450 $strip_inputs
set_input_delay {*}$outside -min 30 $strip_inputs
set strip_outputs [get_ports {in_credit det_valid det_data[*] busy}]
set_output_delay {*}$outside -max 450 $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs
