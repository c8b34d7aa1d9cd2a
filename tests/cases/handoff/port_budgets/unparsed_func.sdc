# Port budget case, functional mode, with a computed delay

create_clock -name clock -period 941 [get_ports clock]
set_clock_uncertainty -setup 28 [get_clocks clock]
set_clock_uncertainty -hold 8 [get_clocks clock]

# Hold the test mode low
if {![info exists ::env(CASE_TEST_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_multicycle_path 10 -setup -from [get_ports test_mode]
}

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clock]

# Data inputs and outputs
set data_inputs [get_ports {reset_n data_valid data_in[*]}]
set_input_delay {*}$outside -max [expr {491 - 41}] $data_inputs
set_input_delay {*}$outside -min 30 $data_inputs
set_output_delay {*}$outside -max 450 [get_ports {data_out[*] ready}]
set_output_delay {*}$outside -min 0 [get_ports {data_out[*] ready}]

# Test mode, timed only while it is left free
set_input_delay {*}$outside -max 450 [get_ports test_mode]
set_input_delay {*}$outside -min 30 [get_ports test_mode]

# Chains are idle in this mode
set_false_path -from [get_ports {chain_in[*]}]
set_false_path -to [get_ports chain_out*]
