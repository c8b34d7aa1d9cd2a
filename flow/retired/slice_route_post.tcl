# Second pass of the slice's detailed route
#
# Run 8's single detailed route came down to 499 violations in five iterations and then stopped
# with DRT-0206 (the router's own connection check found 20 nets with a pin not visited, at
# bank 6 and the first-stage weights 0), and a repeat stopped on the same iterations. The first
# pass now ends after DETAILED_ROUTE_END_ITERATION iterations, whose connection checks passed in
# run 8. Its database and violation report are kept, so that the second pass can start again
# from them, and the second pass continues on the routed nets: the router keeps their wires
# and repairs the violations with its own schedule from the first iteration.

set pass1_db $::env(RESULTS_DIR)/5_2_route_pass1.odb
log_cmd write_db $pass1_db
file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc_pass1.rpt
puts "slice_route_post: first pass ended after iteration $::env(DETAILED_ROUTE_END_ITERATION), saved in $pass1_db"

# The router keeps the first call's -droute_end_iter in the session (run 9's second pass also
# stopped after three iterations), so the whole schedule is asked for here.
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
puts "slice_route_post: second pass done"
