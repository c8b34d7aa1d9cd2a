# Clock tree preparation

# Take the SRAM clock pins off their nets before the tree is built. The tree builder would put
# the SRAMs on a macro tree of their own and clock them well ahead of the registers, so they are
# hung on the register tree afterwards (cts_post.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts_pre: macro [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts_pre: took [llength $::sram_clocks] SRAM clock pins off the tree"

# Split sinks into groups of at most the given size, halving the longer side of their spread
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach sink $sinks x $xs y $ys { lappend keyed [list [expr {$spread_x >= $spread_y ? $x : $y}] $sink] }
  set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $ordered $half end] $size]]
}

# Give every group of nearby registers a clock gate of its own
# A gate that clocks hundreds of registers needs a subtree of its own below it, and the tree
# builder then delays the whole register tree to match, which added 140 ps of insertion. Copies of
# the gate at the leaves keep every register at the same depth.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_SPLIT_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set groups [split_sinks $sinks $::env(CLOCK_GATE_SPLIT_SIZE)]
  $gate swapMaster $gate_master
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {[incr index] == 1} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_split$index]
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
global_connect
puts "cts_pre: [llength $gates] clock gates on $::env(CLOCK_GATE_SPLIT_CELL), $copies copies added for groups of at most $::env(CLOCK_GATE_SPLIT_SIZE)"

# Drive the tree from a strong buffer at the clock port
# The port then sees one input pin instead of the wire to the middle of the slice, which cost
# about 140 ps at the port and the first buffer. The tree is built below this buffer only, so the
# gates drive their registers directly.
set port_box [[[$block findBTerm core_clk] getBPins] getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
insert_buffer -net core_clk -buffer_cell $::env(CLOCK_ROOT_CELL) -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name core_clk_root

# Rename the buffer and its net, which insert_buffer numbers, so the tree's settings can name them
set root [[lindex [[$block findNet core_clk] getITerms] 0] getInst]
$root rename clock_root
[[$root findITerm Y] getNet] rename core_clk_root

# Lock the buffer at the port on the site grid
# insert_buffer puts it amid the loads, and the tree builder moves an unlocked root there too.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set root_x [expr {[$core xMin] + ([ord::microns_to_dbu $root_x] - [$core xMin]) / $site_width * $site_width}]
set root_y [expr {min([ord::microns_to_dbu $root_y], [$core yMax] - [[$root getMaster] getHeight])}]
$root setLocation $root_x $root_y
$root setPlacementStatus LOCKED
puts "cts_pre: $::env(CLOCK_ROOT_CELL) locked at the clock port ([ord::dbu_to_microns $root_x], [ord::dbu_to_microns $root_y]) drives core_clk_root"

# Estimate clock wires on M5, where the tree is routed, and not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
