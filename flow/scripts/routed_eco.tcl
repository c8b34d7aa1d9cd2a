# Timing and electrical ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
# The flow's barred cells stay barred here too: without this, the repairs of slice run 10 and top
# run 2 used HB1xp67 and HB4xp67 cells, one of them a 298 ps wire repeater on top run 2's worst path
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract the routed wires in a session of its own, since extraction drops the router's patches
# from the database, and time both corners with them
proc read_extracted {db stem} {
  set spef $::env(RESULTS_DIR)/$stem.spef
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(FLOW_SCRIPTS)/routed_extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  puts "routed_eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  set report $::env(REPORTS_DIR)/5_eco_${label}_checks.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set violations [regexp -all {VIOLATED} [read $file]]
  close $file
  puts "routed_eco: $label $violations slew, capacitance and fanout violations"
  return $violations
}

# Record each net's pins and their cells' places, to find the nets that the repair touches
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The wire-clearing helpers that every round uses
proc destroy_wire {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

# Nets whose rule widens their wires. The router reads the wires that stay at the layer's width
# whatever their rule: in top run 2 it put three rerouted nets 64 nm from the centre of the trunk's
# 160 nm wide M6 wires, which sign-off found shorted.
proc has_wide_rule {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return 0 }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} { return 1 }
  }
  return 0
}

read_extracted 5_3_fillcell.odb 5_eco_start
set violations [report_state before]

# Rounds of repair and routing. A round after the first starts only while slew, capacitance or
# fanout limits are broken or slack is negative on the extraction of the last one: in slice run 12
# the first round's reroutes of bank_arb's nets left 45 slew pins over the limit and one setup path.
set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {$violations == 0 && $setup >= 0 && $hold >= 0} {
      puts "routed_eco: round $round not needed"
      break
    }
    puts "routed_eco: round $round, after $violations violations, setup $setup, hold $hold"
  }

  # Record the cells and nets ahead of the repair
  remove_fillers
  global_route -start_incremental
  set before [net_signatures $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Buffer each port that meets logic or a tie cell directly, since sign-off wants a buffer at every
  # port; scan stitching after placement joins chains straight to their ports
  set port_buffers 0
  set port_terms {}
  if {$round == 1} { set port_terms [$block getBTerms] }
  foreach bterm $port_terms {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set direct 0
    foreach iterm [$net getITerms] {
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
      }
    }
    if {!$direct} continue
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) -location [list $x $y] \
        -buffer_name eco_port_[incr port_buffers]
    } else {
      # An output's buffer drives the port alone: insert_buffer -net would put it ahead of the
      # driver's other loads too (slice run 11: a BUFx2 ahead of 27 fF on the det_data register's
      # internal fanout, setup -42.6 ps to slice_ctrl)
      insert_buffer -net [$net getName] -load_pins [get_ports [$bterm getName]] \
        -buffer_cell $::env(ECO_PORT_BUFFER) -location [list $x $y] -buffer_name eco_port_[incr port_buffers]
    }
    puts "routed_eco: buffer at port [$bterm getName]"
  }
  puts "routed_eco: $port_buffers ports buffered"

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5

  # Legalise with the unchanged cells locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins or cells changed, and off the nets of the cells beside
  # a new, resized or moved cell, whose pins the new neighbour can cut off. In the first trial on
  # top run 1, an untouched flip-flop's scan enable beside a hold buffer lost its access point in
  # the router's third iteration (DRT-1231).
  set after [net_signatures $block]
  set changed_nets {}
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed_nets $name
  }

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [expr {[[$inst getBBox] yMin] / $row_height}] $inst
  }
  set reach [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_REACH)]
  set neighbour_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $rows $r]} continue
      foreach other [dict get $rows $r] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} { lappend neighbour_nets [$net getName] }
        }
      }
    }
  }
  # And off every net whose rule widens its wires (has_wide_rule)
  set wide_nets {}
  foreach net [$block getNets] {
    if {[has_wide_rule $net]} { lappend wide_nets [$net getName] }
  }
  puts "routed_eco: [llength $wide_nets] nets with a widening rule are routed again"

  set rerouted 0
  foreach name [lsort -unique [concat $changed_nets $neighbour_nets $wide_nets]] {
    incr rerouted [destroy_wire [$block findNet $name]]
  }
  puts "routed_eco: [llength $changed_nets] changed nets, wires taken off $rerouted nets"
  global_route -end_incremental

  # Route, and where the router still finds a pin without an access point, take the wires off that
  # pin's net as well and route again
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
  set log_file $::env(LOG_DIR)/5_4_eco.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {log_cmd detailed_route {*}$route_args} message]} break
    set pins {}
    if {[file exists $log_file]} {
      set file [open $log_file]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
      close $file
    }
    if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      error "routed_eco: detailed route failed: $message"
    }
    # The router prints the pin as the database names it, brackets escaped (top run 3's ECO stopped
    # here when the escapes were stripped); the plain name is tried second
    set pin [lindex $pins end]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
    if {$iterm eq "NULL"} { error "routed_eco: no pin $pin to free" }
    puts "routed_eco: attempt $attempt stopped at $pin without an access point; its net is routed again"
    destroy_wire [$iterm getNet]
  }
  if {![design_is_routed]} { error "routed_eco: the design has unrouted nets" }

  # Stop on violations that the router left
  # Its last iteration can end with violations and no error: top run 4's first round ended at 693.
  set file [open $log_file]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $file]]
  close $file
  if {![llength $counts]} { error "routed_eco: no violation count from the router in $log_file" }
  set left [lindex $counts end]
  if {$left > 0} { error "routed_eco: the router left $left violations (5_eco_drc.rpt)" }

  # Fill, connect the new cells' supplies and time the result
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/5_route.odb
  puts "routed_eco: wrote 5_route.odb after round $round"
  read_extracted 5_route.odb 5_eco_round$round
  set violations [report_state after_round$round]
}
