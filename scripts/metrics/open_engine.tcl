# Assembled engine at one corner: the top's netlist with every slice instance in

# Read the corner's views
set liberty_list [open $::env(METRICS_LIBERTY)]
foreach path [split [string trim [read $liberty_list]] "\n"] { read_liberty $path }
close $liberty_list

# Link the top over the slice's netlist
read_verilog $::env(METRICS_TOP_NETLIST)
read_verilog $::env(METRICS_SLICE_NETLIST)
link_design $::env(METRICS_TOP)

# Read the top's parasitics, then each slice instance's under its own path
read_spef $::env(METRICS_TOP_SPEF)
set block_instances [get_cells -filter "ref_name == $::env(METRICS_BLOCK)"]
foreach instance $block_instances {
  read_spef -path [get_full_name $instance] $::env(METRICS_SLICE_SPEF)
}
puts "metrics: [llength $block_instances] instances of $::env(METRICS_BLOCK) with their parasitics"

# Constrain the engine as the top is signed off, with the tree built. Before the tree exists the
# clocks stay ideal, as in the flow up to placement.
if {[info exists ::env(METRICS_CLOCKS)] && $::env(METRICS_CLOCKS) eq "ideal"} {
  set ::clock_tree_built 0
  read_sdc $::env(METRICS_SDC)
  puts "metrics: ideal clocks"
} else {
  set ::clock_tree_built 1
  read_sdc $::env(METRICS_SDC)
  set_propagated_clock [all_clocks]
  puts "metrics: propagated clocks"
}
