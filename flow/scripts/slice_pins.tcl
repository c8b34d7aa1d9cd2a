# Slice pin placement

# Every pin is on the north edge, which faces the top's strip, on M5.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set ::slice_north [expr {[$die yMax] / double($dbu)}]

# Place a list of pins from x onwards at a fixed pitch, and return the next free x.
proc place_row {names x pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $::slice_north] -pin_size {0.024 0.24} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Input stream above the line buffers
place_row [concat in_valid [bus in_kind 2] in_last [bus in_data 64] rst_n] 4.032 0.96

# Configuration
place_row [concat cfg_valid [bus cfg_addr 8] [bus cfg_data 32]] 73.728 0.384

# Clock in the middle of the edge
place_row core_clk 91.008 0

# Detections and flow control above win_score
place_row [concat det_ready det_valid [bus det_data 64] busy in_credit] 99.84 0.72

# Scan access
place_row [concat scan_en [bus scan_in 4] [bus scan_out 4]] 152.064 1.44

# Fail on any pin left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "slice_pins: [$bterm getName] has no place"
  }
}
