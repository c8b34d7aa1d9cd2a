# Netlist and extracted parasitics of a routed level

set liberty_list [open $::env(METRICS_LIBERTY)]
foreach path [split [string trim [read $liberty_list]] "\n"] { read_liberty $path }
close $liberty_list
read_db $::env(METRICS_ODB)

# Write the netlist without supplies, as sign-off's final.v has none
write_verilog $::env(METRICS_NETLIST)

# Extract with the platform's rules, which hold one corner for every library corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(METRICS_SPEF)
puts "metrics: wrote $::env(METRICS_NETLIST) and $::env(METRICS_SPEF)"
