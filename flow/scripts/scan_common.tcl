# Scan stitching procedures

# Trace a clock pin back through buffers, inverters and clock gates to its port.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_center_x {inst} { set box [$inst getBBox]; return [expr {([$box xMin] + [$box xMax]) / 2}] }
proc scan_center_y {inst} { set box [$inst getBBox]; return [expr {([$box yMin] + [$box yMax]) / 2}] }

# Order flops as a serpentine in bands of the given height, top down or bottom up.
proc scan_serpentine {flops band downward} {
  set keyed {}
  foreach inst $flops {
    set row [expr {[scan_center_y $inst] / $band}]
    if {$downward} { set row [expr {-$row}] }
    set x [scan_center_x $inst]
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Read the synchroniser stages, first then second, as a dictionary.
proc scan_read_synchronisers {block path} {
  set followers [dict create]
  set listing [open $path]
  foreach line [split [string trim [read $listing]] "\n"] {
    if {$line eq ""} continue
    lassign $line first_name second_name
    set first [$block findInst $first_name]
    set second [$block findInst $second_name]
    if {$first eq "NULL" || $second eq "NULL"} {
      error "scan: synchroniser stages $line not found"
    }
    dict set followers $first $second
  }
  close $listing
  return $followers
}

# Put every synchroniser's second stage right behind its first, so no chain ends on a first stage.
proc scan_keep_pairs {order followers} {
  set seconds [dict values $followers]
  set joined {}
  foreach inst $order {
    if {$inst in $seconds} continue
    lappend joined $inst
    if {[dict exists $followers $inst]} { lappend joined [dict get $followers $inst] }
  }
  return $joined
}

# The net on an output pin, made if the pin is open.
proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Drop a tie cell whose only load has just been taken away.
proc scan_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] != 0} return
  set terms [$net getITerms]
  if {[llength $terms] == 1 && [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $terms 0] getInst]
    odb::dbNet_destroy $net
  }
}

# Connect an input pin to a net, dropping the tie cell that held it in the RTL.
proc scan_connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_drop_tie $old
  }
  $iterm connect $net
}

# Connect an output port to a net, dropping the tie cell that drove it in the RTL.
proc scan_drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  scan_drop_tie $old
  $bterm connect $net
}

# The net of a port, made if the port has none.
proc scan_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$bterm getBlock] "[$bterm getName]_net"]
    $bterm connect $net
  }
  return $net
}
