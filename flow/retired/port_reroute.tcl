# Retired without a flow run. It ran only as a trial on a copy of top run 11's ECO database
# (build/trial/top-ports), and each version left the port nets' slew worse than run 11's route
# (18 loads over 320 ps, worst 523.7 ps):
# - each net on an M7 column of its own, up to 48 um of M6 from the channel: 45 nets at 212.7
#   to 430.2 ps, 23 of them over 320 ps; the router ended at no violation;
# - all nets on a 20 um M7 band over the channel, every third track left open by obstructions
#   while the router ran: 232.8 to 634.7 ps, 27 over 320 ps (15,808 violations after the first
#   pass, none at the end).
# port_guides.py is the band version of the guide rewrite.

# Route the nets of one edge's input ports again on one layer, on the routed database
#
# Top run 11 ended with 18 pins over the slew limit, all on nets that a north-edge input port
# (scan_in, ring_in_*) drives 200 um down the middle channel to its first load in the strip, from
# the BUFx2 that the port budget assumes. The router had laid them on M5 and M3 beside each other:
# on M5 (4.0 kohm) the slew at the load rose from 180 ps at 18 fF to 500 ps at 39 fF, and on M3
# (6.5 kohm) it passed 320 ps at 21 fF. M7 holds 12.5 ohm/um against M5's 19.3 and M3's 36.3.
#
# The global router has no layer range for single nets, and its incremental mode did not route
# them again once their wires were taken off (nor once their pins were disconnected and connected
# again). So the stage takes their wires off, routes the design globally, which routes only the
# nets without wires, and port_guides.py then moves each net's guides over the macros onto a column
# of PORT_REROUTE_LAYER of its own, in a gap of that layer's supply straps; the detailed router
# routes them on those guides, and every other net keeps its wires.
#
# Each step runs in a session of its own (as in routed_eco.tcl): the global route (grt), the guides
# (port_guides.py), the detailed route (route) and the timing of the result (report).

set part [expr {[info exists ::env(PORT_REROUTE_PART)] ? $::env(PORT_REROUTE_PART) : "driver"}]
set ::reroute_script [file normalize [info script]]
set results $::env(RESULTS_DIR)
set grt_db 5_ports_grt.odb
set routed_db 5_ports_routed.odb

proc session {part log} {
  set command [list env PORT_REROUTE_PART=$part $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::reroute_script]
  exec {*}$command |& tee $log >@ stdout 2>@ stderr
}

if {$part ne "driver"} {
  source $::env(SCRIPTS_DIR)/load.tcl
}

# The signal nets of the edge's input ports, with their ports
proc edge_input_nets {block edge} {
  set die [$block getDieArea]
  set nets [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set on_edge [switch $edge {
      north { expr {[$box yMax] == [$die yMax]} }
      south { expr {[$box yMin] == [$die yMin]} }
      west { expr {[$box xMin] == [$die xMin]} }
      east { expr {[$box xMax] == [$die xMax]} }
    }]
    if {$on_edge} { dict set nets [$net getName] [$bterm getName] }
  }
  return $nets
}

switch $part {
  grt {
    load_design 5_route.odb 5_route.sdc
    set block [ord::get_db_block]
    set nets [edge_input_nets $block $::env(PORT_REROUTE_EDGE)]
    if {![dict size $nets]} { error "port_reroute: no input port on the $::env(PORT_REROUTE_EDGE) edge" }

    # The route stage's settings
    if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
    puts "port_reroute: [dict size $nets] nets"

    # The incremental router did not route these nets again, whether their wires were taken off or
    # their pins disconnected and connected again: the whole design is routed globally once more.
    # Only nets without wires are routed by the detailed router, so the other nets keep their wires.
    dict for {name port} $nets {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    write_db $results/$grt_db
    puts "port_reroute: wrote $grt_db"
  }

  route {
    load_design $grt_db 5_route.sdc
    set block [ord::get_db_block]

    # Close all but every PORT_REROUTE_PITCH-th track of the band's layer over the macros while the
    # router runs, leaving the layer's minimum spacing beside each open track's wire
    set file [open $results/5_ports_band.txt]
    lassign [read $file] layer_name band_xl band_yl band_xh band_yh
    close $file
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count step
    set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set pitch [expr {$step * $::env(PORT_REROUTE_PITCH)}]
    set first [expr {$origin + (($band_xl - $origin + $step - 1) / $step) * $step + $step}]
    # No closure comes within PORT_REROUTE_STRAP_CLEAR um of the layer's supply straps, whose vias
    # it would crowd: the first trial with closures across the straps started the router at 19,041
    # violations on the straps' vias
    set keep [ord::microns_to_dbu $::env(PORT_REROUTE_STRAP_CLEAR)]
    set straps {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
          if {[$sbox xMax] < $band_xl || [$sbox xMin] > $band_xh || [$sbox yMax] < $band_yl || [$sbox yMin] > $band_yh} continue
          lappend straps [list [expr {[$sbox xMin] - $keep}] [expr {[$sbox xMax] + $keep}]]
        }
      }
    }
    set closures {}
    set open_tracks 0
    for {set track $first} {$track + $pitch <= $band_xh} {set track [expr {$track + $pitch}]} {
      incr open_tracks
      set low [expr {$track + $clear}]
      set high [expr {$track + $pitch - $clear}]
      set blocked 0
      foreach strap $straps {
        lassign $strap strap_low strap_high
        if {$high > $strap_low && $low < $strap_high} { set blocked 1 }
      }
      if {$blocked} continue
      lappend closures [odb::dbObstruction_create $block $layer $low $band_yl $high $band_yh]
    }
    puts "port_reroute: $open_tracks open tracks of $layer_name over the macros, [llength $closures] closures"

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_ports_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
    log_cmd detailed_route {*}$route_args
    if {![design_is_routed]} { error "port_reroute: the design has unrouted nets" }
    foreach closure $closures {
      odb::dbObstruction_destroy $closure
    }
    write_db $results/$routed_db
    puts "port_reroute: wrote $routed_db"
  }

  report {
    # Time the result with its extracted wires, and list each rerouted net's length by layer
    load_design 5_route.odb 5_route.sdc
    set_propagated_clock [all_clocks]
    set spef $results/5_ports.spef
    exec env EXTRACT_DB=5_route.odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
      $::env(FLOW_SCRIPTS)/routed_extract.tcl >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    set block [ord::get_db_block]
    dict for {name port} [edge_input_nets $block $::env(PORT_REROUTE_EDGE)] {
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      puts [format "port_reroute: %-20s %6.1f ps at its loads" $port $worst]
    }
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }

  driver {
    session grt $::env(LOG_DIR)/5_5_ports_grt.log
    exec env PORT_GUIDES_DB=$results/$grt_db PORT_GUIDES_BAND=$results/5_ports_band.txt $::env(OPENROAD_EXE) -python -exit $::env(FLOW_SCRIPTS)/port_guides.py \
      |& tee $::env(LOG_DIR)/5_5_ports_guides.log >@ stdout 2>@ stderr
    set log $::env(LOG_DIR)/5_5_ports_route.log
    session route $log
    set file [open $log]
    set counts [regexp -all -inline {Number of violations = (\d+)} [read $file]]
    close $file
    if {![llength $counts]} { error "port_reroute: no violation count from the router in $log" }
    set left [lindex $counts end]
    if {$left > 0} { error "port_reroute: the router left $left violations (5_ports_drc.rpt)" }
    file rename -force $results/$routed_db $results/5_route.odb
    file delete -force $results/$grt_db
    puts "port_reroute: wrote 5_route.odb"
    session report $::env(LOG_DIR)/5_5_ports_report.log
  }

  default { error "port_reroute: no step $part" }
}
