# Port budget case, shift mode

set_units -time ns
create_clock -name clock -period 10 [get_ports clock]
set_clock_uncertainty 0.028 [get_clocks clock]

# Hold the test mode high
set_case_analysis 1 [get_ports test_mode]

# Chains and data
set_input_delay -clock clock -max 5.6 [get_ports chain_in*]
set_input_delay -clock clock -min 4.9 [get_ports chain_in*]
set_output_delay -clock clock 2.0 [get_ports {chain_out[*]}]
set_input_delay -clock clock 0.45 \
  [get_ports {reset_n data_valid
              data_in[*]}]
set_output_delay -clock clock -max 0.45 [get_ports {data_out[*] ready}]; set_output_delay -clock clock -min 0 [get_ports {data_out[*] ready}]
