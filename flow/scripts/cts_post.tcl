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

# Take each tree buffer whose net spans more than CTS_UPSIZE_SPAN um or drives more than
# CTS_UPSIZE_FANOUT loads one size up. On run 16's placement (attempt J, runs/2026-12-24-slice-run16-top-run8.rst)
# this took 359 buffers up and the latest sink from 283.8 to 271.8 ps at SS on M5 estimates, most
# of it on bank_arb's branch, where a third-level buffer drove ten loads at 54.9 ps of slew.
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $::env(CTS_UPSIZE_CELLS) $master]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span <= $::env(CTS_UPSIZE_SPAN) && $loads <= $::env(CTS_UPSIZE_FANOUT)} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $::env(CTS_UPSIZE_CELLS) $master]]
  incr upsized
}
puts "cts_post: $upsized tree buffers one size up"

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
