# Flat setup and hold of the assembled engine

source [file join [file dirname [info script]] open_engine.tcl]
set table [open $::env(METRICS_TABLE) w]
puts $table [join [list instances [llength $block_instances]] \t]

# Count the nets that the parasitics missed
set annotation_file $::env(METRICS_TABLE).annotation
report_parasitic_annotation > $annotation_file
set report [open $annotation_file]
set annotation [read $report]
close $report
puts $annotation
foreach kind {unannotated partial} pattern {{Found (\d+) unannotated drivers} {Found (\d+) partially unannotated drivers}} {
  if {![regexp $pattern $annotation -> count]} { set count unparsed }
  puts $table [join [list $kind $count] \t]
}

# Report both checks
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [sta::endpoint_violation_count $side]
  puts $table [join [list slack $check [format %.2f $worst] [format %.2f $total] $failing] \t]
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -digits 1 -fields {slew cap input_pins} -format full_clock_expanded
}
close $table
