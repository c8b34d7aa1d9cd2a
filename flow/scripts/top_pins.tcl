# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::top_die [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
lassign $::top_die die_w die_h
set strip_middle [expr {$die_h / 2.0}]

# Place a list of pins along one edge from a start at a fixed pitch.
proc place_along {names edge layer start pitch} {
  lassign $::top_die die_w die_h
  set position $start
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position]; set size {0.24 0.024} }
      east { set location [list $die_w $position]; set size {0.24 0.024} }
      north { set location [list $position $die_h]; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Clock, reset and the pixel stream on the west end of the strip, the clock in the middle
set west [concat [bus pix_tdata 32] core_rst_n core_clk pix_tvalid pix_tlast [bus pix_tuser 2] pix_tready \
  [lrange [bus pix_tdata 64] 32 end]]
place_along $west west M4 [expr {$strip_middle - 36 * 0.48}] 0.48

# Detections on the east end of the strip
set east [concat [bus det_tdata 64] det_tvalid det_tlast det_tready]
place_along $east east M4 [expr {$strip_middle - 33 * 0.48}] 0.48

# Ring and scan on the north edge, over the middle channel
# The pins go two M5 tracks apart, so that all 89 of them fit over the 10.8 um channel.
set north [concat ring_clk ring_rst_n [bus ring_in_data 8] ring_in_valid ring_in_sop \
  [bus ring_out_data 8] ring_out_valid ring_out_sop scan_en [bus scan_in 33] [bus scan_out 33]]
set pitch 0.096
place_along $north north M5 [expr {$die_w / 2.0 - ([llength $north] - 1) * $pitch / 2.0}] $pitch

# Fail on any pin left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "top_pins: [$bterm getName] has no place"
  }
}
