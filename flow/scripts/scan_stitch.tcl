# Slice scan chains by location

source $::env(FLOW_SCRIPTS)/scan_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)

# Collect the scan flip-flops, all of them on the core clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan: [$inst getName] is not placed"
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root ne "core_clk"} {
    error "scan: the clock of [$inst getName] reaches [expr {$root eq {} ? {no port} : $root}], not core_clk"
  }
  lappend flops $inst
}
set followers [scan_read_synchronisers $block $::env(SYNC_STAGES)]
puts "scan: [llength $flops] flip-flops, [dict size $followers] synchronisers kept in pairs"

# Split the flops into vertical strips of equal count, one a chain. Each chain runs down the west
# half of its strip and back up the east half, in bands of 8 um, so that it starts and ends near
# the north edge where the scan ports are.
set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops { list [scan_center_x $inst] $inst }]] { lindex $item 1 }]
set per_chain [expr {int(ceil([llength $by_x] / double($chain_count)))}]
set band [expr {8 * $dbu}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set strip [lrange $by_x [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set chain [scan_keep_pairs [concat [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [scan_serpentine [lrange $strip $half end] $band 0]] $followers]
  if {[llength $chain] > $max_length} {
    puts "scan: WARNING chain $k has [llength $chain] flip-flops, more than $max_length, which the floorplan check fails"
  }

  # Stitch scan_in to the first SI, each QN to the next SI and the last QN to scan_out.
  # SDFH has only QN, so the data is inverted at every stage.
  set net [scan_port_net [$block findBTerm "scan_in\[$k\]"]]
  foreach inst $chain {
    scan_connect_input [$inst findITerm SI] $net
    set net [scan_output_net [$inst findITerm QN]]
  }
  scan_drive_port [$block findBTerm "scan_out\[$k\]"] $net
  puts "scan: chain $k has [llength $chain] flip-flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report
