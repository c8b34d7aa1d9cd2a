# Setup repair at placement

estimate_parasitics -placement
repair_timing -setup -verbose
report_worst_slack -max
report_tns

# Count cells by threshold flavour
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "place_repair: RVT %d LVT %d SLVT %d of %d cells, SLVT share %.1f%%" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total [expr {100 * $share}]]
