# Continue the slice's detailed route to the end, then fill
#
# The route stage's second pass (slice_route_post.tcl, in the flow up to 0fe500a) stopped after as many iterations as the
# first, since the router keeps -droute_end_iter from one call to the next in a session: run 9
# ended the stage with 1,479 violations. This stage reads the stage's routed database before
# fill, routes the nets at the SRAM pins anew and runs the router with its whole schedule
# (SLICE_ROUTE_REPAIR_END_ITERATION), then places the fill cells as the route stage does, into a
# database of its own. In run 9 it stopped in its first iteration with DRT-0206 (one net at the
# first-stage weights 1), so the final stage still reads the route stage's database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Take the wires off every net at an SRAM pin, keeping their global-route guides. With them
# kept, the router gave 12 pins of bank 3 and the first-stage weights 0 no access point and
# stopped in its second iteration (DRT-1231); the router computes access points for the pins of
# nets that it routes anew.
set block [ord::get_db_block]
set cleared 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "slice_route_repair: wires of $cleared nets at SRAM pins taken off"

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_repair.log -droute_end_iter $::env(SLICE_ROUTE_REPAIR_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log
if {![design_is_routed]} { error "slice_route_repair: the design has unrouted nets" }
write_db $::env(RESULTS_DIR)/5_2_route_repair.odb

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
write_db $::env(RESULTS_DIR)/5_route_repair.odb
puts "slice_route_repair: wrote 5_route_repair.odb"
