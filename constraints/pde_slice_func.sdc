# pde_slice functional mode

# Units are ps and fF, as in the kit's Liberty.

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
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

# Hold scan enable low, because it is 0 whenever the engine runs. The flow leaves it free, so that
# the same run also repairs hold on the shift paths from each QN to the next SI.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable changes only between shift and capture at the tester's 10 ns, so while it is free
  # its tree to every scan flip-flop gets ten core periods for setup.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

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

# Inputs from the top's strip registers
# A strip register launches about 60 ps after the mean arrival (SS clock to output), and its broadcast
# crosses up to 400 um of buffered strip wire to the farthest slice pin (about 300 ps at SS), so 450 ps
# leaves the top 90 ps of margin and the slice 463 ps to its input registers. The fastest launch at FF
# is above 30 ps.
set strip_inputs [get_ports {rst_n in_valid in_kind[*] in_data[*] in_last cfg_valid cfg_addr[*] cfg_data[*] det_ready}]
set_input_delay {*}$outside -max 450 $strip_inputs
set_input_delay {*}$outside -min 30 $strip_inputs

# Outputs to the top's strip registers and the slice clock gate
# The merger FIFO and credit counters capture within 150 um of the pin (about 120 ps with setup). The
# slice clock gate sits at the root, about 220 ps ahead of the slice's registers, and adds 60 ps of
# enable logic and setup to busy, so 450 ps covers both with margin and leaves the slice 463 ps.
set strip_outputs [get_ports {in_credit det_valid det_data[*] busy}]
set_output_delay {*}$outside -max 450 $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs

# Scan access, timed here only while the flow leaves scan enable free
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 30 $scan_inputs
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
