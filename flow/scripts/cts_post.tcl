# SRAM clocks, constraints and timing repair after the tree

source $::env(FLOW_SCRIPTS)/clock_common.tcl
set block [ord::get_db_block]

# Collect the buffers of the tree below a net, and those that drive registers
proc tree_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend pending $output
        foreach sink [$output getITerms] {
          if {[string match {*DFF*} [[[$sink getInst] getMaster] getName]] ||
              [string match {SDF*} [[[$sink getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree through a buffer of its own, fed SRAM_CLOCK_LEVELS_UP levels
# above the input of the nearest leaf buffer. With an LVT tree one level up matched the SRAM to the
# registers, since the buffer drives the SRAM's 25 fF clock pin about as slowly as a leaf buffer and
# its clock gate together drive their registers.
set added 0
foreach entry $::sram_clocks {
  lassign $entry name net_name
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set root [$block findNet $net_name]
  set leaves [tree_buffers $root]
  if {![llength $leaves]} { error "cts_post: no register leaf below $net_name for $name" }
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS_UP)} {incr level} {
    set upper [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$upper getMaster] getName]]} break
    set feed [[$upper findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)] sram_clkbuf_$added]
  set clock_net [odb::dbNet_create $block sram_clk_$added]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  set sram_box [$sram getBBox]
  set gap [expr {[ord::microns_to_dbu $::env(SRAM_CLOCK_GAP)] + [[$buffer getMaster] getWidth]}]
  if {$pin_x - [$sram_box xMin] > [$sram_box xMax] - $pin_x} {
    $buffer setLocation [expr {[$sram_box xMax] + $gap}] $pin_y
  } else {
    $buffer setLocation [expr {[$sram_box xMin] - 2 * $gap}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  puts "cts_post: $name clk on [$buffer getName] fed like [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr added
}
global_connect
estimate_parasitics -placement

# Read the constraints again and repair, with the root buffer free again for legalisation
repair_after_tree $block [list [$block findInst clock_root]]
