# Constraints of the bad flat case, whose period no path meets

create_clock -name core_clk -period 100 [get_ports core_clk]
set_input_delay 20 -clock core_clk [get_ports data_in]
set_output_delay 20 -clock core_clk [get_ports data_out]
