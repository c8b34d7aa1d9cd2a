# Clock tree preparation

source $::env(FLOW_SCRIPTS)/clock_common.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets before the tree is built. The tree builder would put
# the SRAMs on a macro tree of their own and clock them well ahead of the registers, so they are
# hung on the register tree afterwards (cts_post.tcl).
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts_pre: macro [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts_pre: took [llength $::sram_clocks] SRAM clock pins off the tree"

# Give every group of nearby registers a clock gate of its own
# A gate that clocks hundreds of registers needs a subtree of its own below it, and the tree
# builder then delays the whole register tree to match, which added 140 ps of insertion. Copies of
# the gate at the leaves keep every register at the same depth.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies [split_gates $gates $::env(CLOCK_GATE_SPLIT_CELL) $::env(CLOCK_GATE_SPLIT_SIZE)]
global_connect
puts "cts_pre: [llength $gates] clock gates on $::env(CLOCK_GATE_SPLIT_CELL), $copies copies added for groups of at most $::env(CLOCK_GATE_SPLIT_SIZE)"

# Drive the tree from a strong buffer locked at the clock port
# The port then sees one input pin instead of the wire to the middle of the slice, which cost
# about 140 ps at the port and the first buffer. The tree is built below this buffer only, so the
# gates drive their registers directly. The tree builder moves an unlocked root amid its loads.
set port_box [[[$block findBTerm core_clk] getBPins] getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root [buffer_net core_clk $::env(CLOCK_ROOT_CELL) clock_root $root_x $root_y]
[[$root findITerm Y] getNet] rename core_clk_root
lock_at $root $root_x $root_y
lassign [$root getLocation] x y
puts "cts_pre: $::env(CLOCK_ROOT_CELL) locked at the clock port ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) drives core_clk_root"

# Estimate clock wires on M5, where the tree is routed, and not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
