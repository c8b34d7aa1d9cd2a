# Flat setup and hold of the assembled engine

# Apply exceptions on slice pins through them
# The top is signed off on the slice's abstract, whose input pins are endpoints, and its SDC names
# them in -to. Here they are hierarchical pins, on which OpenSTA drops the exception (warning 1551),
# so such an exception is given with -through, which covers the same paths.
proc through_block_pins {command arguments} {
  set index [lsearch -exact $arguments -to]
  if {$index >= 0} {
    set targets [lindex $arguments [expr {$index + 1}]]
    set kinds [lmap object $targets {
      expr {![catch {sta::object_type $object} type] && $type eq "Pin" && [get_property $object is_hierarchical]}
    }]
    if {1 in $kinds} {
      if {0 in $kinds} { error "$command mixes pins of block instances with other endpoints in -to" }
      lset arguments $index -through
      puts "metrics: $command through [llength $targets] pins of block instances"
    }
  }
  # OpenSTA reads each caller's command text as a list to name the SDC line, so no {*} here.
  set call [linsert $arguments 0 ::sta::flat_$command]
  uplevel 1 $call
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::sta::$command ::sta::flat_$command
  catch {rename ::$command ""}
  proc ::sta::$command {args} "::through_block_pins $command \$args"
  proc ::$command {args} "::through_block_pins $command \$args"
}

source [file join [file dirname [info script]] open_engine.tcl]
set table [open $::env(METRICS_TABLE) w]
puts $table [join [list instances [llength $block_instances]] \t]

# Derate the block's macros as its own SDC does
set derates 0
if {[info exists ::env(METRICS_BLOCK_SDC)]} {
  set block_sdc [open $::env(METRICS_BLOCK_SDC)]
  set command ""
  foreach line [split [read $block_sdc] "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $command]} {
      puts "metrics: [string trim $command]"
      eval $command
      incr derates
    }
    set command ""
  }
  close $block_sdc
}
puts $table [join [list derates $derates] \t]

# Sort the drivers that the parasitics missed
# A driver pin that no net connects has no wire to extract (the tree's dummy loads, clkload*), so it
# is counted by name. Any other driver without parasitics is a miss.
set annotation_file $::env(METRICS_TABLE).annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set report [open $annotation_file]
set annotation [read $report]
close $report
puts $annotation

set section ""
set listed {unannotated {} partial {}}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    set found(unannotated) $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set found(partial) $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict lappend listed $section $name
  }
}
set missing {}
set unconnected {}
foreach name [dict get $listed unannotated] {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] eq "NULL"} {
    regsub -all {[0-9]+} [get_name [get_cells -of_objects $pin]] {} stem
    dict incr unconnected $stem
  } else {
    lappend missing $name
  }
}
foreach kind {unannotated partial} {
  if {![info exists found($kind)] || $found($kind) != [llength [dict get $listed $kind]]} {
    puts $table [join [list $kind unparsed] \t]
  } else {
    puts $table [join [list $kind $found($kind)] \t]
  }
}
puts $table [join [list missing [llength $missing]] \t]
foreach name [lrange $missing 0 9] { puts $table [join [list missing_pin $name] \t] }
foreach name [lrange [dict get $listed partial] 0 9] { puts $table [join [list partial_pin $name] \t] }
dict for {stem count} $unconnected { puts $table [join [list unconnected $stem $count] \t] }

# Report both checks with their worst paths
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [sta::endpoint_violation_count $side]
  puts $table [join [list slack $check [format %.2f $worst] [format %.2f $total] $failing] \t]
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    puts $table [join [list path $check [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -digits 1 -fields {slew cap input_pins} -format full_clock_expanded
}
close $table
