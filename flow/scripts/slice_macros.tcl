# Slice macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set ::slice_origin [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] $dbu]
set core_w [expr {[$core dx] / double($dbu)}]

# Find the macros by master, then split the 256x64 group by instance name
proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

set line_buffers [macros_of fakeram7_128x64]
set score_memories [macros_of fakeram_256x128]
set banks [macros_of fakeram_256x64 *bank*]
set first_stage {}
foreach inst [macros_of fakeram_256x64] {
  if {$inst ni $banks} { lappend first_stage $inst }
}
foreach {group count} {line_buffers 3 score_memories 2 banks 10 first_stage 2} {
  set found [llength [set $group]]
  puts "slice_macros: $group $found"
  if {$found != $count} {
    error "slice_macros: expected $count macros in $group, found $found"
  }
}

# Macro sizes, heights rounded up to whole steps of the vertical grid below so that stacked macros
# don't overlap, and the gaps that take their pins
set row 0.27
set ::grid_y 2.16
set bank_w 16.72
set bank_h [expr {ceil(42.0 / $::grid_y) * $::grid_y}]
set buffer_h [expr {ceil(21.6 / $::grid_y) * $::grid_y}]
set score_h [expr {ceil(84.0 / $::grid_y) * $::grid_y}]
set channel 12.0
set street 15.0

# Place one macro, fixed, with its lower left corner at x y from the core origin, on the site grid.
# MY puts the pins, which are on the macro's left edge, on its right.
proc put {inst x y orient} {
  lassign $::slice_origin core_x core_y dbu
  set master [$inst getMaster]
  set llx [expr {round(($core_x + round($x / 0.054) * 0.054) * $dbu)}]

  # Step each macro by whole sites until the M5 track (0.048 pitch, 0.012 offset) nearest its pin
  # edge lies 28 to 40 nm inside the macro's edge, clear of its 24 nm pins: MY macros east, R0
  # macros west, away from the core's edge. Where a track ran closer to the edge of the 24 nm pins, the detailed router found no
  # path to them (DRT-0255), first at MY macros and, once they were moved, at R0 ones.
  set pitch [expr {round(0.048 * $dbu)}]
  set site [expr {round(0.054 * $dbu)}]
  while {1} {
    if {$orient eq "MY"} {
      set inside [expr {($llx + [$master getWidth] - round(0.012 * $dbu)) % $pitch}]
    } else {
      set inside [expr {$pitch - ($llx - round(0.012 * $dbu)) % $pitch}]
    }
    if {$inside >= round(0.028 * $dbu) && $inside <= round(0.040 * $dbu)} break
    incr llx [expr {$orient eq "MY" ? $site : -$site}]
  }
  # The lower edge goes on a multiple of 2.16 um from the die's origin, the least common multiple of
  # the row height (0.27) and the M4 track pitch (0.048, offset 0.012), so that the pins (24 nm
  # squares 0.060 + k * 0.288 um above the lower edge) lie on M4 tracks. In run 9, 13 of the 17
  # macros stood 24 or 36 nm off that grid, and nearly all of the router's 1,479 violations and
  # all 95 open nets were at their pin edges; the four on the grid had none.
  set lly [expr {round(ceil(($core_y + $y) / $::grid_y - 1e-9) * $::grid_y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $llx $lly
  $inst setPlacementStatus FIRM
  puts [format "slice_macros: %-48s %-16s %s at %.3f %.3f" [$inst getName] [$master getName] $orient $x $y]
}

# Columns: west wall, two pairs west of the middle, two east of it, east wall
# The inner macro of each pair faces the middle, because two pin edges facing each other across
# the 15 um street left the detailed router no path to their pins.
set west_x 0.0
set pair1_left [expr {$west_x + $bank_w + $channel}]
set pair1_right [expr {$pair1_left + $bank_w + $street}]
set east_x [expr {$core_w - $bank_w}]
set pair2_right [expr {$east_x - $channel - $bank_w}]
set pair2_left [expr {$pair2_right - $street - $bank_w}]

# Rows: banks along the south, first-stage weights in the middle, line buffers under the port band
set north_y [expr {3 * $bank_h}]
set middle_y [expr {($bank_h + $north_y) / 2.0 - $bank_h / 2.0}]
set score_y [expr {$north_y + $buffer_h - $score_h}]

# Second-stage banks on the west, south and east walls, pins facing the arbiter
put [lindex $banks 0] $west_x 0 MY
put [lindex $banks 1] $west_x $bank_h MY
put [lindex $banks 2] $west_x [expr {2 * $bank_h}] MY
put [lindex $banks 3] $pair1_left 0 MY
put [lindex $banks 4] $pair1_right 0 MY
put [lindex $banks 5] $pair2_left 0 R0
put [lindex $banks 6] $pair2_right 0 R0
put [lindex $banks 7] $east_x 0 R0
put [lindex $banks 8] $east_x $bank_h R0
put [lindex $banks 9] $east_x [expr {2 * $bank_h}] R0

# First-stage weights beside the lane array
put [lindex $first_stage 0] $pair1_left $middle_y MY
put [lindex $first_stage 1] $pair1_right $middle_y MY

# Line buffers next to the input ports
put [lindex $line_buffers 0] $west_x $north_y MY
put [lindex $line_buffers 1] $pair1_left $north_y MY
put [lindex $line_buffers 2] $pair1_right $north_y MY

# Score memories beside win_score
put [lindex $score_memories 0] $pair2_left $score_y R0
put [lindex $score_memories 1] $pair2_right $score_y R0
