# Move the buffers that drive slew misses to their loads, on the routed database
#
# Slice run 17 ended with four loads of one bank_arb net over the slew limit (348.5 ps at SS), a
# BUFx6f that the ECO's second round had sized up standing 16 to 47 um to the west of its twelve
# loads. Slice run 18 put four of them behind a buffer of their own in a full ECO round, whose
# reroute of 610 nets took a neighbour from 10.5 to 32.0 fF. This stage touches only the moved
# buffers' nets: each buffer that drives a pin over the limit on the flow's extraction is moved to
# the centre of its loads, the other cells stay where they are, and only the nets of the moved
# buffers and of the cells that the legaliser shifts lose their wires.
#
# Each step runs in an OpenROAD session of its own, as in routed_eco.tcl: the move (move), each
# attempt of the detailed route (route), the freeing of a pin's net that the router found without
# an access point (free), and the timing of the result (report).

set part [expr {[info exists ::env(MOVE_PART)] ? $::env(MOVE_PART) : "driver"}]
set ::move_script [file normalize [info script]]
set results $::env(RESULTS_DIR)
set grt_db 5_move_grt.odb
set routed_db 5_move_routed.odb

proc session {part log args} {
  set command [list env MOVE_PART=$part {*}$args $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::move_script]
  if {$log eq ""} {
    exec {*}$command >@ stdout 2>@ stderr
  } else {
    exec {*}$command |& tee $log >@ stdout 2>@ stderr
  }
}

if {$part ne "driver"} {
  source $::env(SCRIPTS_DIR)/load.tcl
}

# Extract in a session of its own and time both corners with it
proc read_extracted {db stem} {
  set spef $::env(RESULTS_DIR)/$stem.spef
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(FLOW_SCRIPTS)/routed_extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The pins over the slew limit, read from the checks report
proc slew_pins {label} {
  set report $::env(REPORTS_DIR)/5_move_${label}_checks.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set pins {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} { set section $kind }
    if {![regexp {VIOLATED} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5} { error "driver_move: can't read '$line' in $report" }
    if {$section ne "slew"} { error "driver_move: a $section violation, which this stage does not repair: $line" }
    lappend pins [lindex $fields 0]
  }
  puts "driver_move: $label: [llength $pins] pins over the slew limit"
  report_worst_slack -max
  report_worst_slack -min
  return [lsort -unique $pins]
}

switch $part {
  move {
    load_design 5_route.odb 5_route.sdc
    set_propagated_clock [all_clocks]
    read_extracted 5_route.odb 5_move_start
    set block [ord::get_db_block]
    set pins [slew_pins before]

    # The buffers to move: the driver of each flagged pin's net
    set movers [dict create]
    foreach name $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} { error "driver_move: no pin $name" }
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { error "driver_move: $name is on a net without a driving cell" }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "driver_move: $name is driven by [$inst getName] ([[$inst getMaster] getName]), not a buffer"
      }
      dict set movers [$inst getName] [$net getName]
    }

    if {![dict size $movers]} {
      puts "driver_move: no pin over the slew limit, nothing to move"
      close [open $results/5_move_none w]
      exit
    }

    remove_fillers
    global_route -start_incremental
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [$inst getLocation]
    }
    dict for {name net_name} $movers {
      set inst [$block findInst $name]
      set x 0
      set y 0
      set loads 0
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr loads
      }
      set x [expr {$x / $loads}]
      set y [expr {$y / $loads}]
      puts "driver_move: $name ([[$inst getMaster] getName]) from [dict get $places $name] to the centre of its $loads loads, $x $y"
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }

    # Legalise with every other cell locked
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $movers [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Take the wires off the nets of the cells that moved
    set freed {}
    foreach inst [$block getInsts] {
      if {[$inst getLocation] eq [dict get $places [$inst getName]]} continue
      puts "driver_move: [$inst getName] now at [$inst getLocation]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend freed $net
      }
    }
    set count 0
    foreach net [lsort -unique $freed] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    puts "driver_move: [dict size $movers] buffers moved, wires taken off $count nets"
    global_route -end_incremental
    write_db $results/$grt_db
  }

  route {
    load_design $grt_db 5_route.sdc
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_move_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
    log_cmd detailed_route {*}$route_args
    if {![design_is_routed]} { error "driver_move: the design has unrouted nets" }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $results/$routed_db
  }

  free {
    # The net of a pin without an access point is routed again (as in routed_eco.tcl)
    load_design $grt_db 5_route.sdc
    set block [ord::get_db_block]
    set iterm [$block findITerm $::env(MOVE_PIN)]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $::env(MOVE_PIN)]] }
    if {$iterm eq "NULL"} { error "driver_move: no pin $::env(MOVE_PIN) to free" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    write_db $results/$grt_db
  }

  report {
    load_design 5_route.odb 5_route.sdc
    set_propagated_clock [all_clocks]
    read_extracted 5_route.odb 5_move_end
    slew_pins after
  }

  driver {
    file delete -force $results/5_move_none
    session move $::env(LOG_DIR)/5_5_move.log
    if {[file exists $results/5_move_none]} {
      puts "driver_move: 5_route.odb left as it was"
      return
    }
    for {set attempt 1} {1} {incr attempt} {
      set log $::env(LOG_DIR)/5_5_move_route$attempt.log
      if {![catch {session route $log} message]} break
      set file [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
      close $file
      if {![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
        error "driver_move: detailed route failed: $message"
      }
      set pin [lindex $pins end]
      puts "driver_move: attempt $attempt stopped at $pin without an access point"
      session free "" MOVE_PIN=$pin
    }
    set file [open $log]
    set counts [regexp -all -inline {Number of violations = (\d+)} [read $file]]
    close $file
    if {![llength $counts]} { error "driver_move: no violation count from the router in $log" }
    if {[lindex $counts end] > 0} { error "driver_move: the router left [lindex $counts end] violations" }
    file rename -force $results/$routed_db $results/5_route.odb
    file delete -force $results/$grt_db
    puts "driver_move: wrote 5_route.odb"
    session report $::env(LOG_DIR)/5_5_move_report.log
  }

  default { error "driver_move: no step $part" }
}
