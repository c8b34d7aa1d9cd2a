# Power of the assembled engine in one activity window

source [file join [file dirname [info script]] open_engine.tcl]
set table [open $::env(METRICS_TABLE) w]

# Index every instance by its name without escapes, as the activity file names it
set index [dict create]
foreach instance [get_cells -hierarchical *] {
  dict set index [string map {\\ {}} [get_full_name $instance]] $instance
}

# Annotate the simulated activity; densities are in transitions a second
set counts [dict create reg 0 pin 0 port 0 missing 0]
set activity [open $::env(METRICS_ACTIVITY)]
while {[gets $activity line] >= 0} {
  set fields [split $line \t]
  set kind [lindex $fields 0]
  switch -- $kind {
    reg {
      lassign $fields kind name density duty
      if {![dict exists $index $name]} { dict incr counts missing; continue }
      # A register's output pins carry its value, inverted on QN
      foreach pin [get_pins -of_objects [dict get $index $name] -filter "direction == output"] {
        set pin_duty [expr {[string match *N [get_property $pin lib_pin_name]] ? 1.0 - $duty : $duty}]
        sta::set_power_pin_activity $pin $density $pin_duty
      }
      dict incr counts reg
    }
    pin {
      lassign $fields kind name pin_name density duty
      if {![dict exists $index $name]} { dict incr counts missing; continue }
      set pin [get_pins -quiet -of_objects [dict get $index $name] -filter "lib_pin_name == $pin_name"]
      if {[llength $pin] != 1} { dict incr counts missing; continue }
      sta::set_power_pin_activity $pin $density $duty
      dict incr counts pin
    }
    port {
      lassign $fields kind name density duty
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} { dict incr counts missing; continue }
      sta::set_power_input_port_activity $port $density $duty
      dict incr counts port
    }
    default {
      puts $table [join [list unparsed $line] \t]
    }
  }
}
close $activity
dict for {kind count} $counts { puts $table [join [list annotated $kind $count] \t] }
report_activity_annotation

# Report power by group
set report_file $::env(METRICS_TABLE).json
report_power -format json -digits 6 > $report_file
report_power
close $table
