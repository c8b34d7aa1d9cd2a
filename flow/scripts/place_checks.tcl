# Constraint and supply checks of the placed block

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/place_checks.rpt w]

# Count unconstrained endpoints and other constraint gaps
with_output_to_variable setup_text { check_setup -verbose }
puts $report $setup_text
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> unconstrained
puts $report "place_checks: unconstrained endpoints $unconstrained"

# Join the supply pins of cells that placement added, then count those left open
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      puts $report "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "place_checks: unconnected supply pins $open_supplies"

# Trace each supply net from its pins
foreach net {VDD VSS} {
  set failed [catch { with_output_to_variable grid_text [list check_power_grid -net $net] } message]
  puts $report $grid_text
  set connected [expr {!$failed && [string match "*All shapes on net $net are connected*" $grid_text]}]
  puts $report "place_checks: supply $net [expr {$connected ? {connected} : {unconnected}}]"
}

# Check the legality of the placed cells
set placement_failed [catch { check_placement -verbose } placement_text]
puts $report $placement_text
puts $report "place_checks: placement [expr {$placement_failed ? {illegal} : {legal}}]"

# Report the macros that are not fixed inside the die or that overlap another
set illegal 0
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set fault ""
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { set fault "not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    set fault "outside the die"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
        && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      set fault "overlaps [$other getName]"
    }
  }
  if {$fault ne ""} {
    incr illegal
    puts $report "illegal macro [$inst getName]: $fault"
  }
}
puts $report "place_checks: illegal macros $illegal"
close $report
puts "place_checks: $unconstrained unconstrained endpoints, $open_supplies open supply pins, $illegal illegal macros"
