# Clock tree procedures shared by both levels

# Split sinks into groups of at most the given size, halving the longer side of their spread,
# and, with a span in um, until no group spreads over more than that half-perimeter
proc split_sinks {sinks size {span 0}} {
  if {[llength $sinks] <= 1} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size &&
      ($span <= 0 || $spread_x + $spread_y <= [ord::microns_to_dbu $span])} {
    return [list $sinks]
  }
  set keyed {}
  foreach sink $sinks x $xs y $ys { lappend keyed [list [expr {$spread_x >= $spread_y ? $x : $y}] $sink] }
  set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $ordered $half end] $size $span]]
}

# The mean location of a group of sink pins' instances, in database units
proc sink_centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Give every group of nearby registers of each gate a copy of the gate on the given cell
proc split_gates {gates master_name size {span 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    $gate swapMaster $master
    set index 0
    foreach group [split_sinks $sinks $size $span] {
      lassign [sink_centroid $group] x y
      if {[incr index] == 1} {
        $gate setLocation $x $y
        continue
      }
      set copy [odb::dbInst_create $block $master [$gate getName]_split$index]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block [$output getName]_split$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  return $copies
}

# Place an instance on the site grid at a point in microns, inside the core, and lock it
proc lock_at {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([ord::microns_to_dbu $x], [$core xMax] - [$master getWidth]))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {max([$core yMin], min([ord::microns_to_dbu $y], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

# Add a buffer of the given cell between a net's driver and its loads, and return it
# insert_buffer numbers the names it is given and keeps the old net on the loads' side unless a
# port drives it, so the nets are renamed: the driver keeps the net's name, the loads get NAME_out.
proc buffer_net {net_name cell name x y} {
  set block [ord::get_db_block]
  insert_buffer -net $net_name -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set buffer ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[string match ${name}* [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { error "buffer_net: no buffer $name found on $net_name" }
  $buffer rename $name
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $output rename ${name}_out
  if {[$input getName] ne $net_name} { $input rename $net_name }
  return $buffer
}

# After the tree: read the port SDC again, so that the port budgets count from the
# tree's mean arrival, repair setup and hold at both corners, free the given
# instances and legalise
proc repair_after_tree {block free_insts} {
  set ::clock_tree_built 1
  source $::env(PROJECT_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  repair_timing_helper
  foreach inst $free_insts { $inst setPlacementStatus PLACED }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
