# Level session at one corner

# Read the corner's views
set liberty_list [open $::env(METRICS_LIBERTY)]
foreach path [split [string trim [read $liberty_list]] "\n"] { read_liberty $path }
close $liberty_list

# Read the level as a netlist or a database, and its parasitics
set spef [expr {[info exists ::env(METRICS_SPEF)] ? $::env(METRICS_SPEF) : ""}]
if {[info exists ::env(METRICS_NETLIST)] && $::env(METRICS_NETLIST) ne ""} {
  read_verilog $::env(METRICS_NETLIST)
  link_design $::env(METRICS_DESIGN)
  if {$spef ne ""} {
    puts "metrics: parasitics from $spef"
    read_spef $spef
  } else {
    puts "metrics: no parasitics, pin loads only"
  }
} else {
  read_db $::env(METRICS_ODB)
  if {$spef ne ""} {
    puts "metrics: parasitics from $spef"
    read_spef $spef
  } else {
    puts "metrics: parasitics estimated from placement, clock wires on M5"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # Estimate clock wires on M5 as the tree builder does. At the platform's 51 ohm/um, slice run 16's
    # tree stage read 335.6 ps for a routed 284.0 ps; on M5 it reads 283.8 ps.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# Constrain as sign-off does once the tree is built
set ::clock_tree_built 1
read_sdc $::env(METRICS_SDC)
set_propagated_clock [all_clocks]
