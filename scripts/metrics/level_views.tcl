# Netlist and estimated parasitics of a placed level

set liberty_list [open $::env(METRICS_LIBERTY)]
foreach path [split [string trim [read $liberty_list]] "\n"] { read_liberty $path }
close $liberty_list
read_db $::env(METRICS_ODB)

# Write the netlist without supplies, as sign-off's final.v has none
write_verilog $::env(METRICS_NETLIST)

# Estimate wires from placement; ASAP7 has one RC set for every corner
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(METRICS_SPEF)
puts "metrics: wrote $::env(METRICS_NETLIST) and $::env(METRICS_SPEF)"
