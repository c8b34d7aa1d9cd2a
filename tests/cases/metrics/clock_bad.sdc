# Clock of the bad clock-tree case

create_clock -name core_clk -period 941 [get_ports core_clk]
