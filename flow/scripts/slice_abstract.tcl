# Slice abstract for the top

# Read the placed slice with one corner's libraries, because a session with several would give
# every view the slow corner's clock to output.
set corner $::env(ABSTRACT_CORNER)
set name [dict get {WC ss TC tt BC ff} $corner]
read_db $::env(RESULTS_DIR)/3_place.odb
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints without the port driver, which write_timing_model would count into every arc
set ::pde_abstract_view 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Write the timing view of this corner, and the LEF once
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name pde_slice_$name $::env(ABSTRACT_DIR)/pde_slice_$name.lib
puts "slice_abstract: wrote $::env(ABSTRACT_DIR)/pde_slice_$name.lib"
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/pde_slice.lef
  puts "slice_abstract: wrote $::env(ABSTRACT_DIR)/pde_slice.lef"
}
