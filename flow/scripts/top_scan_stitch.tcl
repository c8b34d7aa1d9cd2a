# Top scan chains through the slices

source $::env(FLOW_SCRIPTS)/scan_common.tcl
set block [ord::get_db_block]

# Free the port registers that top_port_cells.tcl held beside their pins for global placement
if {![info exists ::top_port_anchored]} { error "scan: top_port_cells.tcl held no port registers" }
foreach name $::top_port_anchored { [$block findInst $name] setPlacementStatus PLACED }
puts "scan: [llength $::top_port_anchored] port registers freed for legalisation"
set dbu [$block getDbUnitsPerMicron]

# Check the RTL's scan ports against the chain count
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {$chain_count != $::env(SCAN_CHAINS)} {
  error "scan: the RTL has $chain_count scan ports, the settings $::env(SCAN_CHAINS) chains"
}
set max_length $::env(SCAN_MAX_LENGTH)
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Collect the top's scan flip-flops by clock domain
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan: the clock of [$inst getName] reaches [expr {$root eq {} ? {no port} : $root}]"
  }
  dict lappend domains $root $inst
}
set followers [scan_read_synchronisers $block $::env(SYNC_STAGES)]
puts "scan: [llength [dict get $domains core_clk]] core and [llength [dict get $domains ring_clk]] ring flip-flops, [dict size $followers] synchronisers"

# Read the slice chain lengths from the slice's own stitching
set slice_lengths {}
set listing [open $::env(SLICE_CHAIN_REPORT)]
foreach line [split [string trim [read $listing]] "\n"] {
  lassign $line word index in out length
  if {$word ne "chain"} { error "scan: can't read '$line' in $::env(SLICE_CHAIN_REPORT)" }
  dict set slice_lengths $index $length
}
close $listing
if {[dict size $slice_lengths] != $::env(SLICE_CHAINS)} {
  error "scan: the slice report lists [dict size $slice_lengths] chains, expected $::env(SLICE_CHAINS)"
}

# The last chain takes the ring domain. The others share the slice chains in slice order, then the
# core flops by position along the strip, so that every chain comes out about equally long.
set core_chains [expr {$chain_count - 1}]
set segments {}
for {set s 0} {$s < 8} {incr s} {
  for {set c 0} {$c < $::env(SLICE_CHAINS)} {incr c} { lappend segments [list u_slice$s $c] }
}
set slice_total 0
for {set j 0} {$j < $core_chains} {incr j} {
  set first [expr {$j * [llength $segments] / $core_chains}]
  set last [expr {($j + 1) * [llength $segments] / $core_chains - 1}]
  dict set plan $j slices [lrange $segments $first $last]
  set length 0
  foreach segment [dict get $plan $j slices] { incr length [dict get $slice_lengths [lindex $segment 1]] }
  dict set plan $j slice_length $length
  incr slice_total $length
}
set core_flops [lmap item [lsort -integer -index 0 [lmap inst [dict get $domains core_clk] {
  list [scan_center_x $inst] $inst }]] { lindex $item 1 }]
set goal [expr {int(ceil(($slice_total + [llength $core_flops]) / double($core_chains)))}]
set start 0
for {set j 0} {$j < $core_chains} {incr j} {
  set take [expr {$j == $core_chains - 1 ? [llength $core_flops] - $start : max(0, $goal - [dict get $plan $j slice_length])}]
  set mine [lrange $core_flops $start [expr {$start + $take - 1}]]
  incr start [llength $mine]
  dict set plan $j flops [scan_keep_pairs [scan_serpentine $mine [expr {8 * $dbu}] 0] $followers]
}

# Add a lockup latch that opens on the low phase of the launching clock.
proc lockup {block master name data clock near_x near_y} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  $latch setLocation $near_x $near_y
  $latch setPlacementStatus PLACED
  return [scan_output_net [$latch findITerm Q]]
}

# The net where a chain starts: the scan input port's, or behind the buffers that placement put
# between the port and the slice pin that the RTL joined to it.
proc chain_start {block j} {
  set net [scan_port_net [$block findBTerm "scan_in\[$j\]"]]
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { lappend loads $term }
    }
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [scan_output_net [$buffer findITerm Y]]
  }
  return $net
}

# Drive a scan output port from the end of its chain, through the buffers that synthesis or
# placement put in front of the port, so they stay its port buffers.
proc chain_end {block j net} {
  set bterm [$block findBTerm "scan_out\[$j\]"]
  set input ""
  set driven [$bterm getNet]
  while {$driven ne "NULL"} {
    set driver [$driven getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set driven [$input getNet]
  }
  if {$input eq ""} {
    scan_drive_port $bterm $net
  } else {
    scan_connect_input $input $net
  }
}

# The point in the strip in front of a slice pin
proc strip_point {iterm} {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set slice [$inst getBBox]
  set y [expr {[$inst getOrient] eq "MX" ? [$slice yMin] - 2000 : [$slice yMax] + 2000}]
  return [list $x $y]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set j 0} {$j < $core_chains} {incr j} {
  set net [chain_start $block $j]
  set clock ""
  set clock_point ""
  set length 0
  foreach inst [dict get $plan $j flops] {
    scan_connect_input [$inst findITerm SI] $net
    set net [scan_output_net [$inst findITerm QN]]
    set clock [[$inst findITerm CLK] getNet]
    set clock_point [$inst getLocation]
    incr length
  }
  set latches 0
  foreach segment [dict get $plan $j slices] {
    lassign $segment slice_name c
    set slice [$block findInst $slice_name]
    set slice_in [$slice findITerm "scan_in\[$c\]"]
    set slice_clock [[$slice findITerm core_clk] getNet]
    if {$clock eq ""} {
      set clock $slice_clock
      set clock_point [strip_point [$slice findITerm core_clk]]
    }

    # Place the latch beside the sinks of the clock that it takes, so that its clock pin
    # is not a long branch of a small gated net (top run 5 had 302 ps of clock slew there)
    lassign $clock_point x y
    set net [lockup $block $latch_master "scan_lockup_${j}_$latches" $net $clock $x $y]
    incr latches
    scan_connect_input $slice_in $net
    set last_out [$slice findITerm "scan_out\[$c\]"]
    set net [scan_output_net $last_out]
    set clock $slice_clock
    set clock_point [strip_point [$slice findITerm core_clk]]
    incr length [dict get $slice_lengths $c]
  }
  # End the chain on the last slice's own flip-flop. A lockup latch there launched scan_out half a
  # cycle late and missed the 5 ns shift budget by up to 467 ps (top run 1).
  if {$length > $max_length} {
    puts "scan: WARNING chain $j has $length flip-flops, more than $max_length, which the floorplan check fails"
  }
  chain_end $block $j $net
  puts "scan: chain $j has $length flip-flops, [llength [dict get $plan $j flops]] of them in the top, through [llength [dict get $plan $j slices]] slice chains"
  puts $report "chain $j scan_in\[$j\] scan_out\[$j\] $length [dict get $plan $j slices]"
}

# The ring domain's chain stays in the top
set j $core_chains
set net [chain_start $block $j]
set ring [scan_keep_pairs [scan_serpentine [dict get $domains ring_clk] [expr {8 * $dbu}] 1] $followers]
foreach inst $ring {
  scan_connect_input [$inst findITerm SI] $net
  set net [scan_output_net [$inst findITerm QN]]
}
chain_end $block $j $net
puts "scan: chain $j has [llength $ring] ring flip-flops"
puts $report "chain $j scan_in\[$j\] scan_out\[$j\] [llength $ring] ring"
close $report
