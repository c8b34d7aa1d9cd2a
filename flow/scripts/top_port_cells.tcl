# Top port registers anchored beside their pins for global placement (PRE_GLOBAL_PLACE_TCL)
#
# The output stage of det_merge has one net to its pins and one from the merge multiplexer, so the
# global placer may leave it anywhere between the two. On the slice's tree views it left det_merge's
# east queue and output register about 355 um from the east pins, and det_tready, which arrives
# 470 ps into the cycle, took 629 ps to reach the output stage's clock gates (-435 ps at global
# route). Moving those registers to the pins after global placement left the logic between them
# where the placer had put it, in the middle of the strip, and made the paths worse (-574 ps after
# the tree, -510 ps at placement with the gates that serve only them moved too;
# runs/2026-12-21-top-port-cells.rst). So the registers are placed beside their pins before global
# placement and held there (FIRM), so that the placer puts their logic between them and its other
# ends; top_scan_stitch.tcl frees them again after global placement, for legalisation:
# - every register that drives an output port named in TOP_PORT_REGISTER_OUTPUTS (through up to
#   eight inverters or buffers, since SDFH has only QN), beside that port's pin;
# - the registers named by TOP_PORT_STAGE_REGISTERS, whose enables det_tready decides (det_merge's
#   east queue and output register), beside the pin TOP_PORT_STAGE_PIN.
# Each register goes into the row nearest its pin that has room, from the die edge inward, at most
# TOP_PORT_ANCHOR_WIDTH um deep.

proc port_cells_pin_point {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { error "top_port_cells: port [$bterm getName] has no pin" }
  set box [[lindex $pins 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_cells_is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

# The instance that drives a net, or "" for a port or no driver
proc port_cells_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round($::env(TOP_PORT_ANCHOR_WIDTH) * $dbu)}]

# Registers and the pin each belongs beside
set wanted {}
set seen [dict create]
foreach pattern $::env(TOP_PORT_REGISTER_OUTPUTS) {
  set matched 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} continue
    incr matched
    set driver [port_cells_driver [$bterm getNet]]
    set between 0
    while {$driver ne "" && ![port_cells_is_register $driver] && $between < 8 && \
           [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      incr between
      set driver [port_cells_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![port_cells_is_register $driver]} {
      puts "top_port_cells: no register drives [$bterm getName]"
      continue
    }
    if {[dict exists $seen [$driver getName]]} continue
    dict set seen [$driver getName] 1
    lappend wanted [list $driver [port_cells_pin_point $bterm]]
  }
  if {$matched == 0} { error "top_port_cells: no output port matches $pattern" }
}
set stage_bterm [$block findBTerm $::env(TOP_PORT_STAGE_PIN)]
if {$stage_bterm eq "NULL"} { error "top_port_cells: no port $::env(TOP_PORT_STAGE_PIN)" }
set stage_point [port_cells_pin_point $stage_bterm]
foreach pattern $::env(TOP_PORT_STAGE_REGISTERS) {
  set matched 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![port_cells_is_register $inst]} continue
    incr matched
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend wanted [list $inst $stage_point]
  }
  if {$matched == 0} { error "top_port_cells: no register matches $pattern" }
}

# The logic between a late input and a held register, beside that register's pin. In top run 9
# pix_tvalid reached pix_tready's register at the west pins through pix_in's AO21 and AND5 at
# x = 279 um, where their other inputs pulled them, and missed setup by 112 ps at global route.
# The other inputs come from registers early in the cycle and can make that trip.
set held [dict create]
foreach item $wanted { dict set held [[lindex $item 0] getName] [lindex $item 1] }
proc port_cells_fanout {inst} {
  set next {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} { lappend next [$sink getInst] }
    }
  }
  return $next
}
foreach {input_name output_name} $::env(TOP_PORT_CONES) {
  set input [$block findBTerm $input_name]
  if {$input eq "NULL"} { error "top_port_cells: no port $input_name" }
  set target ""
  foreach item $wanted {
    lassign $item inst point
    if {$point eq [port_cells_pin_point [$block findBTerm $output_name]]} { set target [$inst getName] }
  }
  if {$target eq ""} { error "top_port_cells: no held register drives $output_name" }

  # Walk forward from the port through logic, noting each cell's way back
  set from [dict create]
  set frontier {}
  foreach sink [[$input getNet] getITerms] {
    if {[$sink isInputSignal]} { lappend frontier [$sink getInst] }
  }
  set reached {}
  for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      set name [$inst getName]
      if {[dict exists $from $name]} continue
      dict set from $name 1
      if {$name eq $target} { continue }
      if {[port_cells_is_register $inst] || [[$inst getMaster] isBlock]} continue
      lappend reached $inst
      lappend next {*}[port_cells_fanout $inst]
    }
    set frontier $next
  }
  if {![dict exists $from $target]} { error "top_port_cells: $input_name reaches $target through no 8 cells" }

  # Keep the cells from which the register is reached
  set cone {}
  set changed 1
  set leads [dict create $target 1]
  while {$changed} {
    set changed 0
    foreach inst $reached {
      if {[dict exists $leads [$inst getName]]} continue
      foreach next [port_cells_fanout $inst] {
        if {[dict exists $leads [$next getName]]} {
          dict set leads [$inst getName] 1
          lappend cone $inst
          set changed 1
          break
        }
      }
    }
  }
  if {[llength $cone] > 16} { error "top_port_cells: $input_name to $target crosses [llength $cone] cells" }
  foreach inst $cone {
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend wanted [list $inst [dict get $held $target]]
  }
  puts "top_port_cells: [llength $cone] cells between $input_name and $target held beside its pin"
}

# Pack them into the rows nearest their pins, from the nearer die edge inward
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
}
if {[llength $rows] == 0} { error "top_port_cells: the block has no rows" }
set used [dict create]
set ::top_port_anchored {}
foreach item [lsort -integer -index 1 [lmap item $wanted { list [lindex $item 0] [lindex $item 1 1] [lindex $item 1 0] }]] {
  lassign $item inst y x
  set width [expr {[[$inst getBBox] xMax] - [[$inst getBBox] xMin]}]
  set east [expr {$x > ([$core xMin] + [$core xMax]) / 2}]
  set placed 0
  foreach row [lsort -integer -index 0 [lmap row $rows { list [expr {abs([lindex $row 0] - $y)}] {*}$row }]] {
    lassign $row distance row_y row_xmin row_xmax
    set key $row_y,$east
    set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    if {$taken + $width > $depth} continue
    set cell_x [expr {$east ? $row_xmax - $taken - $width : $row_xmin + $taken}]
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    dict set used $key [expr {$taken + $width}]
    lappend ::top_port_anchored [$inst getName]
    set placed 1
    break
  }
  if {!$placed} { error "top_port_cells: no row has room for [$inst getName] within $::env(TOP_PORT_ANCHOR_WIDTH) um of the edge" }
}
puts "top_port_cells: [llength $::top_port_anchored] cells held beside their pins for global placement"

# Hold the slices' reset register in the middle of the strip
# Synthesis merges the eight slice reset registers and the core logic's into one, whose top loads
# pulled it to x = 700 um in top run 10, 600 um from u_slice0's pin; its path missed the slices'
# 450 ps input budget by 118 ps at global route. From the middle every slice pin lies within 400 um.
set middle_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set distance [expr {abs([$box yMin] - ([$core yMin] + [$core yMax]) / 2)}]
  if {$middle_row eq "" || $distance < $middle_distance} {
    set middle_row $box
    set middle_distance $distance
  }
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach pattern $::env(TOP_MIDDLE_REGISTERS) {
  set matched 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![port_cells_is_register $inst]} continue
    $inst setLocation $middle_x [$middle_row yMin]
    $inst setPlacementStatus FIRM
    lappend ::top_port_anchored [$inst getName]
    set middle_x [expr {$middle_x + [[$inst getMaster] getWidth]}]
    incr matched
  }
  if {$matched == 0} { error "top_port_cells: no register matches $pattern" }
  puts "top_port_cells: $matched registers matching $pattern held in the middle of the strip"
}
