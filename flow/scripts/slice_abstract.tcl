# Slice abstract for the top

# Read the slice with one corner's libraries, because a session with several would give
# every view the slow corner's clock to output.
set corner $::env(ABSTRACT_CORNER)
set name [dict get {WC ss TC tt BC ff} $corner]
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints without the port driver, which write_timing_model would count into every arc
# Once the tree is built, its clock is propagated, so the views carry the slice's own latency.
set ::pde_abstract_view 1
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "4_cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)

# Write the timing view of this corner, and the LEF once
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name pde_slice_$name $::env(ABSTRACT_DIR)/pde_slice_$name.lib
puts "slice_abstract: wrote $::env(ABSTRACT_DIR)/pde_slice_$name.lib from $stage"
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/pde_slice.lef
  puts "slice_abstract: wrote $::env(ABSTRACT_DIR)/pde_slice.lef"
}
