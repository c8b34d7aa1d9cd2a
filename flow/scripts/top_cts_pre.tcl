# Clock tree preparation of the top

source $::env(FLOW_SCRIPTS)/clock_common.tcl
set block [ord::get_db_block]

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

# Put each slice clock gate on a strong cell at its slice's clock pin, in the strip
foreach gate $slice_gates {
  $gate swapMaster [[ord::get_db] findMaster $::env(SLICE_GATE_CELL)]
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
    lock_at $gate $x $y
  }
}
puts "top_cts_pre: [llength $slice_gates] slice clock gates on $::env(SLICE_GATE_CELL) at their slices' clock pins"

# Give every group of nearby registers a gate of its own, as in the slice
set copies [split_gates $top_gates $::env(CLOCK_GATE_SPLIT_CELL) $::env(CLOCK_GATE_SPLIT_SIZE)]
puts "top_cts_pre: [llength $top_gates] top clock gates on $::env(CLOCK_GATE_SPLIT_CELL), $copies copies added"

# Drive the tree from a buffer locked at the clock port
set port_box [[[$block findBTerm core_clk] getBPins] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root [buffer_net core_clk $::env(CLOCK_ROOT_CELL) clock_root $port_x $port_y]
lock_at $root $port_x $port_y
puts "top_cts_pre: $::env(CLOCK_ROOT_CELL) locked at the clock port drives clock_root_out"

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
