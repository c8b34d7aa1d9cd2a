# Tap delays, constraints and timing repair after the top's tree

source $::env(FLOW_SCRIPTS)/clock_common.tcl
set block [ord::get_db_block]

# Connect clock gates that have lost their clock pin to the clock net of a gate of the same origin.
# The tree builder copies a listed gate (clone_N_NAME), and some copies came out with the pin
# unconnected, which left their registers unclocked. In the trial with the stream's port cells
# moved (2026-12-22-top-port-cells), a copy that top_cts_pre had made (NAME_splitK) came out of the
# tree and repair stage with its clock pin unconnected too.
proc reconnect_gate_clocks {block} {
  set by_origin [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set origin [$inst getName]
    regexp {^clone_[0-9]+_(.*)$} $origin -> origin
    regexp {^(.*)_split[0-9]+$} $origin -> origin
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
      lappend open [list $inst $origin]
    } elseif {![dict exists $by_origin $origin]} {
      dict set by_origin $origin [list [$clock getNet] [$inst getName]]
    }
  }
  foreach item $open {
    lassign $item inst origin
    if {![dict exists $by_origin $origin]} {
      puts "top_cts_post: [$inst getName] has no clock and no gate of its origin $origin has one"
      continue
    }
    lassign [dict get $by_origin $origin] net like
    [$inst findITerm CLK] connect $net
    puts "top_cts_post: [$inst getName] clocked like $like"
  }
}
reconnect_gate_clocks $block
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The middle of the slice's clock-tree path at the slow corner, from its Liberty view
proc slice_tree_middle {lib} {
  set text [read [open $lib]]
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "top_cts_post: no ${kind}_clock_tree_path rise value in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Register clock pins below a tap, through the tree's buffers and the top's gates
proc tap_register_pins {tap} {
  set pins {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  if {![llength $pins]} { error "top_cts_post: no register clock pins below [$tap getName]" }
  return $pins
}

# Mean late arrival at the given clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Target: the slices' clock pins plus the middle of their clock-tree path
set slice_pin [mean_arrival [get_pins -of_objects [get_cells -filter "is_macro==1"] -filter "name==core_clk"]]
set middle [slice_tree_middle $::env(SLICE_LIB_SS)]
set target [expr {$slice_pin + $middle}]
puts [format "top_cts_post: slice clock pins at %.1f ps, slice tree middle %.1f ps, target %.1f ps" \
  $slice_pin $middle $target]

# Delay each tap by a chain of buffers ahead of it until its registers reach the target; the
# trunk's nets are free to change only meanwhile
foreach name $::top_trunk_nets { unset_dont_touch [get_nets $name] }
set delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_CELL)]
for {set c 0} {$c < 4} {incr c} {
  set tap [$block findInst top_tap$c]
  set pins [tap_register_pins $tap]
  set mean [mean_arrival $pins]
  set added 0
  while {$mean < $target && $added < $::env(TOP_DELAY_MAX)} {
    set input [$tap findITerm A]
    set net [$input getNet]
    set cell [odb::dbInst_create $block $delay_master top_tap${c}_delay$added]
    set out [odb::dbNet_create $block top_tap${c}_delay${added}_out]
    $out setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    $input connect $out
    $cell setLocation {*}[$tap getLocation]
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    set new_mean [mean_arrival $pins]

    # Take the last cell out again if it overshoots by more than the tap fell short
    if {$new_mean - $target > $target - $mean} {
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
      estimate_parasitics -placement
      break
    }
    set mean $new_mean
    incr added
  }
  puts [format "top_cts_post: tap %d, %d register clock pins at %.1f ps mean after %d delay cells" \
    $c [llength $pins] $mean $added]
}
foreach name $::top_trunk_nets { set_dont_touch [get_nets $name] }

# Read the constraints again and repair, with the clock cells that the hook locked free again for
# legalisation. The taps stay locked: freed, the legaliser moved some and left cells over 30 um
# from any tap.
repair_after_tree $block $::top_locked

reconnect_gate_clocks $block

# Fail on any unconnected cell input
set open_inputs 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "top_cts_post: [$inst getName] [$mterm getName] is unconnected"
      incr open_inputs
    }
  }
}
if {$open_inputs > 0} { error "top_cts_post: $open_inputs cell inputs unconnected" }
