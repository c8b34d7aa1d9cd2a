# Timing and electrical ECO on the routed database
#
# Each step runs in an OpenROAD session of its own, started by this script as the driver (ECO_PART
# unset): the repair of a round (repair), each attempt of its detailed route (route), the freeing of a
# pin's net after a failed attempt (free), and the timing after the last round (report). On top run 4
# the second call of detailed_route in one session, after the first had stopped at DRT-1231, ended
# its iterations at 693 violations that it no longer worked on; a new session reads the database
# afresh, as the route stage does.

set part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "driver"}]
set ::eco_script [file normalize [info script]]
set results $::env(RESULTS_DIR)
set grt_db 5_eco_grt.odb
set routed_db 5_eco_routed.odb

# A step in a session of its own; its output also goes to a log of its own when one is named
proc session {part log args} {
  set command [list env ECO_PART=$part {*}$args $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::eco_script]
  if {$log eq ""} {
    exec {*}$command >@ stdout 2>@ stderr
  } else {
    exec {*}$command |& tee $log >@ stdout 2>@ stderr
  }
}

if {$part ne "driver"} {
  source $::env(SCRIPTS_DIR)/load.tcl
}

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

# Read the pins that a check report flags, with the section each lies in
proc flagged_pins {report} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  set section ""
  set pending ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} { set section $kind }
    if {[regexp {^(\S+)\s*$} $line -> name] && $name ni {Pin}} { set pending $name; continue }
    if {[regexp {VIOLATED} $line]} {
      set fields [regexp -all -inline {\S+} $line]
      set name [expr {[llength $fields] == 5 ? [lindex $fields 0] : $pending}]
      if {$name eq ""} { error "routed_eco: can't read the pin of '$line' in $report" }
      lappend pins [list $section $name]
    }
    set pending ""
  }
  return $pins
}

# The same cell one drive strength up, or "" at the top of its family. ASAP7 writes the drive
# after an x, with p for a point (xp5, x1p5), and an f for the fast buffers.
proc drive_of {name} {
  if {![regexp {^(\w+?)x(p?\d*p?\d+)f?_ASAP7_75t_(\w+)$} $name -> family drive vt]} { return "" }
  return [list $family [expr {double([string map {p .} [regsub {^p} $drive 0p]])}] $vt]
}
proc next_size {master} {
  set own [drive_of $master]
  if {$own eq ""} { return "" }
  lassign $own family drive vt
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [drive_of $name]
      if {$other eq "" || [lindex $other 0] ne $family || [lindex $other 2] ne $vt} continue
      if {[lindex $other 1] <= $drive} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { set barred 1 }
      }
      if {$barred} continue
      if {$best eq "" || [lindex $other 1] < $best_drive} {
        set best $name
        set best_drive [lindex $other 1]
      }
    }
  }
  return $best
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

# The steps of the sessions
switch $part {
  repair {
    # Time the input with its extracted wires, and stop if the round is not needed
    set round $::env(ECO_ROUND)
    set input_db $::env(ECO_INPUT)
    load_design $input_db 5_route.sdc
    set_propagated_clock [all_clocks]
    set_thread_count $::env(NUM_CORES)
    # The flow's barred cells stay barred here too: without this, the repairs of slice run 10 and top
    # run 2 used HB1xp67 and HB4xp67 cells, one of them a 298 ps wire repeater on top run 2's worst path
    set_dont_use $::env(DONT_USE_CELLS)
    set block [ord::get_db_block]
    if {$round == 1} {
      read_extracted $input_db 5_eco_start
      set ::eco_label before
      set violations [report_state $::eco_label]
    } else {
      read_extracted $input_db 5_eco_round[expr {$round - 1}]
      set ::eco_label after_round[expr {$round - 1}]
      set violations [report_state $::eco_label]
      # A round after the first starts only while slew, capacitance or fanout limits are broken or
      # slack is negative on the extraction of the last one: in slice run 12 the first round's
      # reroutes of bank_arb's nets left 45 slew pins over the limit and one setup path.
      set setup [sta::worst_slack -max]
      set hold [sta::worst_slack -min]
      if {$violations == 0 && $setup >= 0 && $hold >= 0} {
        puts "routed_eco: round $round not needed"
        set file [open $results/5_eco_done w]
        close $file
        exit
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

    # Note the driver of each signal net that the extraction flags
    set flagged [dict create]
    set port_nets [dict create]
    foreach entry [flagged_pins $::env(REPORTS_DIR)/5_eco_${::eco_label}_checks.rpt] {
      lassign $entry kind name
      if {$kind eq "fanout"} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
          dict set port_nets [[$bterm getNet] getName] $name
        }
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} { dict set port_nets [$net getName] [$bterm getName] }
        }
        continue
      }
      set inst [$driver getInst]
      set loads {}
      if {[dict exists $flagged [$net getName]]} { set loads [lindex [dict get $flagged [$net getName]] 3] }
      if {$name ne [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]} {
        lappend loads $name
      }
      dict set flagged [$net getName] [list [$inst getName] [[$inst getMaster] getName] [$net getITermCount] $loads]
    }

    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

    # Size up the drivers of flagged nets that repair_design left as they were. It times a net on
    # its own wire estimate, and in slice run 16 it counted 36 of the 100 pins that the
    # extraction flagged. With ECO_SPLIT_BUFFER set, a net still flagged at its loads after the
    # first round gets a buffer among those loads instead: slice run 17 left four loads about 50 um
    # from a driver that round 2 had sized up.
    set upsized 0
    set split 0
    dict for {name entry} $flagged {
      lassign $entry inst_name master_name pins loads
      set net [$block findNet $name]
      set inst [$block findInst $inst_name]
      if {$net eq "NULL" || $inst eq "NULL" || [[$inst getMaster] getName] ne $master_name
          || [$net getITermCount] != $pins} continue
      if {$round > 1 && $::env(ECO_SPLIT_BUFFER) ne "" && [llength $loads]} {
        set x 0
        set y 0
        foreach load $loads {
          lassign [[[$block findITerm $load] getInst] getLocation] load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
        set x [ord::dbu_to_microns [expr {$x / [llength $loads]}]]
        set y [ord::dbu_to_microns [expr {$y / [llength $loads]}]]
        insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(ECO_SPLIT_BUFFER) -location [list $x $y] \
          -buffer_name eco_split_[incr split]
        puts "routed_eco: [llength $loads] loads of $name behind eco_split_$split"
        continue
      }
      set bigger [next_size $master_name]
      if {$bigger eq ""} {
        puts "routed_eco: $inst_name ($master_name) on $name has no larger size"
        continue
      }
      replace_cell $inst_name $bigger
      incr upsized
    }
    puts "routed_eco: [dict size $flagged] flagged nets, $upsized drivers sized up and $split nets split after repair_design"

    # Put a buffer at the pin of each flagged input port. In top run 11 the first round's
    # repair_design put larger repeaters 200 um from the north edge on scan_in and ring_in_data
    # nets, which the port alone then drove at up to 786 ps of slew. The legaliser moves the buffer
    # to the nearest row, which for those ports is in the strip, so it relieves only the load.
    set port_split 0
    if {$round > 1 && $::env(ECO_SPLIT_BUFFER) ne ""} {
      dict for {name port} $port_nets {
        set box [[$block findBTerm $port] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -net $name -buffer_cell $::env(ECO_SPLIT_BUFFER) -location [list $x $y] \
          -buffer_name eco_port_split_[incr port_split]
        puts "routed_eco: $port drives its net through eco_port_split_$port_split"
      }
    }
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
    write_db $results/$grt_db
    puts "routed_eco: wrote $grt_db for round $round"
  }

  route {
    # Route the freed nets on their new guides, fill, and connect the new cells' supplies
    load_design $grt_db 5_route.sdc
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $results/maze_eco.log -verbose 1]
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
    log_cmd detailed_route {*}$route_args
    if {![design_is_routed]} { error "routed_eco: the design has unrouted nets" }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $results/$routed_db
    puts "routed_eco: wrote $routed_db"
  }

  free {
    # Take the wires off the net of a pin that the router found without an access point. The router
    # prints the pin as the database names it, brackets escaped (top run 3's ECO stopped here when
    # the escapes were stripped); the plain name is tried second.
    load_design $grt_db 5_route.sdc
    set block [ord::get_db_block]
    set pin $::env(ECO_PIN)
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
    if {$iterm eq "NULL"} { error "routed_eco: no pin $pin to free" }
    if {![destroy_wire [$iterm getNet]]} { puts "routed_eco: the net of $pin had no wires left" }
    write_db $results/$grt_db
    puts "routed_eco: the net of $pin is routed again"
  }

  report {
    # Time the last round's result with its extracted wires
    load_design 5_route.odb 5_route.sdc
    set_propagated_clock [all_clocks]
    read_extracted 5_route.odb 5_eco_round$::env(ECO_ROUND)
    report_state after_round$::env(ECO_ROUND)
  }

  driver {
    file delete -force $results/5_eco_done
    set rounds $::env(ECO_ROUNDS)
    set last 0
    for {set round 1} {$round <= $rounds} {incr round} {
      set input_db [expr {$round == 1 ? "5_3_fillcell.odb" : "5_route.odb"}]
      session repair "" ECO_ROUND=$round ECO_INPUT=$input_db
      if {[file exists $results/5_eco_done]} break

      # Route in a new session, and where the router finds a pin without an access point, free
      # that pin's net in the routed guides' database and route in another
      for {set attempt 1} {1} {incr attempt} {
        set log $::env(LOG_DIR)/5_4_eco_round${round}_route$attempt.log
        if {![catch {session route $log} message]} break
        set file [open $log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
          error "routed_eco: detailed route of round $round failed: $message"
        }
        set pin [lindex $pins end]
        puts "routed_eco: attempt $attempt of round $round stopped at $pin without an access point"
        session free "" ECO_PIN=$pin
      }

      # Stop on violations that the router left: its last iteration can end with violations and no
      # error, as top run 4's first round did at 693
      set file [open $log]
      set counts [regexp -all -inline {Number of violations = (\d+)} [read $file]]
      close $file
      if {![llength $counts]} { error "routed_eco: no violation count from the router in $log" }
      set left [lindex $counts end]
      if {$left > 0} { error "routed_eco: the router left $left violations in round $round (5_eco_drc.rpt)" }
      file rename -force $results/$routed_db $results/5_route.odb
      puts "routed_eco: wrote 5_route.odb after round $round"
      set last $round
    }
    if {$last == $rounds} {
      session report "" ECO_ROUND=$last
    }
    file delete -force $results/$grt_db
  }

  default { error "routed_eco: no step $part" }
}
