# Top keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the strip between the slice rows
set lower 0
set upper [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pde_slice"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set lower [expr {max($lower, [$box yMax])}]
  } else {
    set upper [expr {min($upper, [$box yMin])}]
  }
}
if {$lower == 0 || $upper <= $lower} {
  error "top_keepouts: no strip between the slice rows"
}

# Keep logic out of everything but the strip: the channels, the margins and the slices' rows
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $lower
odb::dbBlockage_create $block [$core xMin] $upper [$core xMax] [$core yMax]

# Drop the rows outside the strip with their taps, once the grid has been built over the whole core.
# The channels and margins then hold no row at all, so neither the legaliser nor the tap rule sees
# cells or rows there.
set taps 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $lower || [$box yMax] > $upper} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $lower || [$box yMax] > $upper} {
    odb::dbRow_destroy $row
    incr rows
  }
}
puts "top_keepouts: $rows rows and $taps taps outside the strip dropped"
puts [format "top_keepouts: strip from %.3f to %.3f um, logic only there" \
  [expr {$lower / double($dbu)}] [expr {$upper / double($dbu)}]]
