# Worst setup paths of a placed level, with the units they cross

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
# Functional mode as sign-off times it: scan enable held low, whatever the flow's SDC leaves free
set_case_analysis 0 [get_ports scan_en]
if {$stage in {3_place 4_cts}} { estimate_parasitics -placement } else { estimate_parasitics -global_routing }

# The unit of a pin is the first level of its instance's hierarchical name; ports and the
# level's own cells belong to (top).
proc unit_of {pin} {
  set name [get_full_name $pin]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  return [expr {[string first / $instance] > 0 ? [lindex [split $instance /] 0] : "(top)"}]
}

set report [open $::env(REPORTS_DIR)/worst_paths.txt w]
puts $report [format "%-9s %-44s %-44s %s" slack_ps startpoint endpoint units]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set units {}
  foreach point [get_property $path points] {
    set unit [unit_of [get_property $point pin]]
    if {[lindex $units end] ne $unit} { lappend units $unit }
  }
  set line [format "%-9.1f %-44s %-44s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $units " > "]]
  puts $report $line
  if {[incr count] <= 10} { puts "worst_paths: $line" }
}
close $report
report_worst_slack -max
report_tns

# Write out the worst path in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/worst_path.txt
