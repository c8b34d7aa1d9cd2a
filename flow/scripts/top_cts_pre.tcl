# Clock tree preparation of the top
#
# The plan's clocking: a balanced trunk from the clock port on the west edge along the
# strip's centre line to the eight slice clock gates, on wide wires, and the top's own
# registers on four taps of that trunk, one for each column of slices. The tree builder
# builds only below the taps (CTS_ARGS lists their nets); top_cts_post.tcl then delays each
# tap until its registers' mean arrival equals the slice registers' (slice clock pin plus the
# middle of the slice's clock-tree path).

source $::env(FLOW_SCRIPTS)/clock_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Cells locked here, which top_cts_post.tcl frees for legalisation after repair
set ::top_locked {}

# Put a point on the site and row grid, so that a locked cell is legal where it stands
proc top_snap {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {[$core yMin] + round(([ord::microns_to_dbu $y] - [$core yMin]) / double($row_height)) * $row_height}]
  return [list $x [ord::dbu_to_microns $y]]
}

# Create a buffer at a point, driven by one net and driving a new one, and lock it
proc top_clock_buffer {cell name in_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "top_cts_pre: no cell $cell" }
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  lock_at $inst {*}[top_snap [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2.0}] $y]
  lappend ::top_locked $inst
  return $inst
}

# Sort the gates into slice clock gates and the top's own
set slice_gates {}
set top_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set kind top
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set kind slice }
  }
  lappend ${kind}_gates $inst
}
if {[llength $slice_gates] != 8} { error "top_cts_pre: [llength $slice_gates] slice clock gates, 8 expected" }

# Put each slice clock gate on a strong cell at its slice's clock pin, in the strip
set gate_x {}
foreach gate $slice_gates {
  $gate swapMaster [$db findMaster $::env(SLICE_GATE_CELL)]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set slice [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [ord::dbu_to_microns [$pin xMin]]
    set gap [expr {$::env(SLICE_GATE_GAP) + [ord::dbu_to_microns [[$gate getMaster] getHeight]]}]
    if {[$pin yMin] - [$slice yMin] > [$slice yMax] - [$pin yMax]} {
      set y [expr {[ord::dbu_to_microns [$slice yMax]] + $::env(SLICE_GATE_GAP)}]
    } else {
      set y [expr {[ord::dbu_to_microns [$slice yMin]] - $gap}]
    }
    lock_at $gate {*}[top_snap $x $y]
    lappend ::top_locked $gate
    dict set gate_x [$gate getName] $x
  }
}
puts "top_cts_pre: [llength $slice_gates] slice clock gates on $::env(SLICE_GATE_CELL) at their slices' clock pins"

# Give every group of nearby registers a gate of its own, as in the slice, and split a group
# until it spans at most TOP_DIRECT_SPAN um, so that each gate drives its registers directly. In top
# run 5, a cfg_regs gate copy with eight registers spread along the strip had a three-level tree of
# its own below it, which put its registers at 775 ps.
set copies [split_gates $top_gates $::env(CLOCK_GATE_SPLIT_CELL) $::env(CLOCK_GATE_SPLIT_SIZE) \
  $::env(TOP_DIRECT_SPAN)]
puts "top_cts_pre: [llength $top_gates] top clock gates on $::env(CLOCK_GATE_SPLIT_CELL), $copies copies added"

# Drive the clock from a buffer locked at the clock port
set port_box [[[$block findBTerm core_clk] getBPins] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root [buffer_net core_clk $::env(CLOCK_ROOT_CELL) clock_root $port_x $port_y]
lock_at $root {*}[top_snap $port_x $port_y]
lappend ::top_locked $root
set root_net [[$root findITerm Y] getNet]
puts "top_cts_pre: $::env(CLOCK_ROOT_CELL) locked at the clock port drives [$root_net getName]"

# The strip's centre line, between the lower row's top edge and the upper row's bottom edge
set lower_top 0
set upper_bottom 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set strip_y [ord::dbu_to_microns [expr {($lower_top + $upper_bottom) / 2}]]

# Columns of slice gates (a lower and an upper slice share one), their middle and the middle
# of each half
set columns [lsort -real -unique [lmap {name x} $gate_x {format %.3f $x}]]
if {[llength $columns] != 4} { error "top_cts_pre: gate columns $columns, 4 expected" }
set middle [expr {([lindex $columns 0] + [lindex $columns 3]) / 2.0}]
set half_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}] \
  [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]]

# Repeat a run of the trunk so that no wire between its buffers is longer than TOP_TRUNK_SPAN um.
# In top run 1 the wire from the port to the middle alone took 193 ps of the slices' 336 to 342
# ps, and wire delay is the same at FF, which put the FF latency above its window.
proc trunk_run {name net from_x to_x y} {
  set segments [expr {max(1, int(ceil(abs($to_x - $from_x) / double($::env(TOP_TRUNK_SPAN)))))}]
  for {set r 1} {$r < $segments} {incr r} {
    set x [expr {$from_x + ($to_x - $from_x) * $r / double($segments)}]
    set repeater [top_clock_buffer $::env(TOP_TRUNK_CELL) ${name}_repeat$r $net $x $y]
    set net [[$repeater findITerm Y] getNet]
    lappend ::top_trunk_nets [$net getName]
  }
  return $net
}

# The trunk: the root drives two buffers at the middle, one for each half, and each of those a
# buffer at the middle of its half, which drives the half's four slice gates
set trunk_cell $::env(TOP_TRUNK_CELL)
set ::top_trunk_nets {}
set middle_net [trunk_run trunk_run $root_net $port_x $middle $strip_y]
set halves {}
foreach k {0 1} {
  set mid [top_clock_buffer $trunk_cell trunk_mid$k $middle_net $middle $strip_y]
  set half_net [trunk_run trunk_half${k}_run [[$mid findITerm Y] getNet] $middle [lindex $half_x $k] $strip_y]
  lappend halves [top_clock_buffer $trunk_cell trunk_half$k $half_net [lindex $half_x $k] $strip_y]
}
foreach gate $slice_gates {
  set k [expr {[dict get $gate_x [$gate getName]] < $middle ? 0 : 1}]
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect [[[lindex $halves $k] findITerm Y] getNet]
}
lappend ::top_trunk_nets [$root_net getName] trunk_mid0_out trunk_mid1_out trunk_half0_out trunk_half1_out

# The top's own registers and gates: each goes to the tap of the nearest column, a buffer on
# the strip's centre line fed from its half of the trunk
set taps {}
for {set c 0} {$c < 4} {incr c} {
  set half [lindex $halves [expr {$c / 2}]]
  lappend taps [top_clock_buffer $::env(TOP_TAP_CELL) top_tap$c [[$half findITerm Y] getNet] [lindex $columns $c] $strip_y]
}
set tap_sinks {0 0 1 0 2 0 3 0}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match trunk_* [$inst getName]]} continue
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set c 3
  for {set k 0} {$k < 3} {incr k} {
    if {$x < ([lindex $columns $k] + [lindex $columns [expr {$k + 1}]]) / 2.0} { set c $k; break }
  }
  $iterm disconnect
  $iterm connect [[[lindex $taps $c] findITerm Y] getNet]
  dict incr tap_sinks $c
}
for {set c 0} {$c < 4} {incr c} {
  puts "top_cts_pre: tap $c at x [format %.1f [lindex $columns $c]] drives [dict get $tap_sinks $c] registers and gates"
}

# Put the ungated registers of each tap behind a buffer a group, as the gated ones are behind
# their gates, so that the tree reaches every register through one cell of about a gate's delay
set groups {}
set group_master [$db findMaster $::env(TOP_GROUP_CELL)]
foreach tap $taps {
  set registers {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  set index 0
  foreach group [split_sinks $registers $::env(CLOCK_GATE_SPLIT_SIZE) $::env(TOP_DIRECT_SPAN)] {
    lassign [sink_centroid $group] x y
    set name [$tap getName]_group$index
    set buffer [odb::dbInst_create $block $group_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend groups [$net getName]
    incr index
  }
}
puts "top_cts_pre: [llength $groups] buffers on $::env(TOP_GROUP_CELL) drive the top's ungated registers"

# Legalise the gates, their copies and the group buffers where they stand, and lock them through
# the tree builder. The builder moves a movable gate to the middle of its registers and copies
# one whose registers lie in clusters apart (clone_N_NAME); in top run 2 it made 17 copies, whose
# clock pins it left unconnected and whose outputs it did not buffer (CTS-0041), which put 1.1 ns
# of insertion and -505 ps of hold behind them. It leaves a fixed driver alone. top_cts_post.tcl
# frees them again for the repair's legalisation.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set held 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  if {[string match ICG* [[$inst getMaster] getName]] || [string match top_tap*_group* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend ::top_locked $inst
    incr held
  }
}
puts "top_cts_pre: $held clock gates and group buffers legalised and locked through the tree builder"

# The tree builder builds below the taps, the ring clock and those gates and group buffers whose
# registers spread over more than TOP_DIRECT_SPAN um (half the bounding box's perimeter). The
# others drive their few registers directly, so that they stay about one cell ahead of them, which
# their enable paths need; cts.tcl reads CTS_ARGS after this hook.
set spread {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[lsearch -exact $slice_gates $inst] >= 0} continue
    set net [[$inst findITerm GCLK] getNet]
  } elseif {[string match top_tap*_group* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span > $::env(TOP_DIRECT_SPAN)} { lappend spread [$net getName] }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat \
  [lmap tap $taps {[[$tap findITerm Y] getNet] getName}] $::env(TOP_CTS_OTHER_ROOTS) $spread]]]
puts "top_cts_pre: the tree is built below 4 taps, $::env(TOP_CTS_OTHER_ROOTS) and [llength $spread] spread gates and group buffers"

# Keep repair off the trunk, and estimate clock wires as the trunk's until routing
# (top_grt_pre.tcl keeps clock nets off the lower layers)
set rule ""
if {$::env(TOP_TRUNK_NDR_WIDTH) ne ""} {
  create_ndr -name clock_trunk -width $::env(TOP_TRUNK_NDR_WIDTH) -spacing $::env(TOP_TRUNK_NDR_SPACING)
  set rule clock_trunk
}
foreach name $::top_trunk_nets {
  if {$rule ne ""} { assign_ndr -ndr $rule -net $name }
  set_dont_touch [get_nets $name]
}
set_wire_rc -clock -resistance $::env(TOP_TRUNK_RES) -capacitance $::env(TOP_TRUNK_CAP)
puts "top_cts_pre: trunk nets $::top_trunk_nets, rule '$rule'"
