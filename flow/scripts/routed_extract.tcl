# Parasitics of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_DB) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "routed_extract: wrote $::env(EXTRACT_SPEF)"
