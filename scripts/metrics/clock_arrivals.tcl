# Clock arrivals at every sink of one level

source [file join [file dirname [info script]] open_level.tcl]

set clock_name $::env(METRICS_CLOCK)
set table [open $::env(METRICS_TABLE) w]

# Latest or earliest arrival of the clock's rising source edge as a rising edge at a pin, in ps.
# An inverted branch has no such arrival and returns nothing.
proc rise_arrival {pin side} {
  global clock_name
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "\\m[string map {* \\*} $clock_name] \\^ \\(clock prop" [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc emit {tag name kind pin} {
  global table clock_name
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clock_name ni $clocks} {
    puts $table [join [list $tag $name other [join $clocks ,] none] \t]
    return
  }
  set late [rise_arrival $pin max]
  set early [rise_arrival $pin min]
  if {$late eq "" || $early eq ""} {
    puts $table [join [list $tag $name $kind none none] \t]
  } else {
    puts $table [join [list $tag $name $kind [format %.2f $late] [format %.2f $early]] \t]
  }
}

# Time the level once
report_worst_slack -max -digits 1

# Record the clock port
set port [get_ports $clock_name]
emit port $clock_name port [sta::get_port_pin $port]

# Record the clock pins of hardened blocks, which the timer lists among the registers
set seen [dict create]
if {[info exists ::env(METRICS_BLOCK_PINS)] && $::env(METRICS_BLOCK_PINS) ne ""} {
  foreach pin [get_pins $::env(METRICS_BLOCK_PINS)] {
    dict set seen [get_full_name $pin] 1
    emit block [get_full_name $pin] block $pin
  }
}

# Record flip-flops and the SRAM clock pins
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $seen [get_full_name $pin]]} continue
  set kind [expr {[string match fakeram* [[[$pin instance] cell] name]] ? "sram" : "flop"}]
  dict set seen [get_full_name $pin] 1
  emit sink [get_full_name $pin] $kind $pin
}
foreach instance [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {![get_property $pin is_register_clock] || [dict exists $seen [get_full_name $pin]]} continue
    emit sink [get_full_name $pin] sram $pin
  }
}
close $table
puts "metrics: clock arrivals written to $::env(METRICS_TABLE)"
