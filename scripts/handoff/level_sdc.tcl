# Level constraints written out

# Read the level as sign-off times it
foreach path [split [string trim [read [open $::env(HANDOFF_LEF)]]] "\n"] { read_lef $path }
foreach path [split [string trim [read [open $::env(HANDOFF_LIBERTY)]]] "\n"] { read_liberty $path }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
if {$::env(HANDOFF_SPEF) ne ""} { read_spef $::env(HANDOFF_SPEF) }

# Record each constraint command that runs, to find any that write_sdc leaves out
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
  set_input_transition set_load set_max_fanout set_max_transition set_max_capacitance set_input_delay
  set_output_delay set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
  set_sense group_path
}
set ::handoff_ran {}
proc handoff_record {call operation} { dict set ::handoff_ran [lindex $call 0] 1 }
foreach command $constraint_commands {
  if {[info commands ::$command] ne ""} { trace add execution ::$command enter handoff_record }
}

# Constrain as sign-off does once the tree is built
set ::clock_tree_built 1
foreach path [split [string trim $::env(HANDOFF_SDC)] " "] { read_sdc $path }
foreach command $constraint_commands {
  if {[info commands ::$command] ne ""} { trace remove execution ::$command enter handoff_record }
}
set_propagated_clock [all_clocks]
set out [open $::env(HANDOFF_COMMANDS) w]
puts $out [join [dict keys $::handoff_ran] "\n"]
close $out

report_units
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT)"
