# Top port cells beside their pins, after global placement
#
# The output stage of det_merge has one net to its pins and one from the merge multiplexer, so the
# global placer may leave it anywhere between the two. In the trial on the slice's tree views
# (2026-12-22-top-port-cells) it left det_tvalid's register and the gates behind det_tready 355 um
# from the east pins, and det_tready, which arrives 470 ps into the cycle, took 629 ps to reach the
# output stage's clock gates (-435 ps at global route). This moves, before legalisation:
# - every register that drives an output port named in TOP_PORT_REGISTER_OUTPUTS, with the inverter
#   or buffer between them, to its pin;
# - the registers named by TOP_PORT_STAGE_REGISTERS, whose enables det_tready decides (det_merge's
#   east queue and output register), to the pin TOP_PORT_STAGE_PIN;
# - the gates within TOP_PORT_CONE_DEPTH levels of each input in TOP_PORT_CONE_INPUTS, to that pin,
#   through nets of at most TOP_PORT_CONE_FANOUT loads;
# - then, for up to TOP_PORT_STAGE_DEPTH levels, each gate whose loads are all moved cells, beside
#   the moved cell that it was found from.
# Registers, clock gates and macros behind an input stay where the placer put them. Detailed
# placement then legalises the moved cells.

proc port_cells_pin_point {block bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { error "top_port_cells: port [$bterm getName] has no pin" }
  set box [[lindex $pins 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The strip that holds the rows, as a box in database units
proc port_cells_row_box {block} {
  set xmin ""; set ymin ""; set xmax ""; set ymax ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$xmin eq "" || [$box xMin] < $xmin} { set xmin [$box xMin] }
    if {$ymin eq "" || [$box yMin] < $ymin} { set ymin [$box yMin] }
    if {$xmax eq "" || [$box xMax] > $xmax} { set xmax [$box xMax] }
    if {$ymax eq "" || [$box yMax] > $ymax} { set ymax [$box yMax] }
  }
  if {$xmin eq ""} { error "top_port_cells: the block has no rows" }
  return [list $xmin $ymin $xmax $ymax]
}

proc port_cells_is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name] || [string match ASYNC_DFF* $name]}]
}

# The instance that drives a net, or "" for a port or no driver
proc port_cells_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc port_cells_is_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [port_cells_is_register $inst]} { return 0 }
  set name [$master getName]
  return [expr {![string match ICG* $name] && ![string match DLL* $name] && ![string match DHL* $name] && \
    ![string match TAPCELL* $name] && ![string match TIE* $name]}]
}

# Move an instance so that it sits inside the rows, as near the point as they allow
proc port_cells_move {inst point rows} {
  lassign $point x y
  lassign $rows xmin ymin xmax ymax
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {min(max($x - $width / 2, $xmin), $xmax - $width)}]
  set y [expr {min(max($y - $height / 2, $ymin), $ymax - $height)}]
  $inst setLocation $x $y
}

set block [ord::get_db_block]
set rows [port_cells_row_box $block]
set moved [dict create]
set moved_registers 0
set moved_gates 0

# Registers that drive the listed outputs
foreach pattern $::env(TOP_PORT_REGISTER_OUTPUTS) {
  set matched 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} continue
    incr matched
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "top_port_cells: output [$bterm getName] has no net" }
    set point [port_cells_pin_point $block $bterm]
    # SDFH has only QN, and the timing-driven placer may have buffered the net, so up to eight inverters
    # and buffers may stand between the register and the pin
    set driver [port_cells_driver $net]
    set between {}
    while {$driver ne "" && ![port_cells_is_register $driver] && [llength $between] < 8 && \
           [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      lappend between $driver
      set driver [port_cells_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [port_cells_is_register $driver]} {
      foreach inst [concat $between [list $driver]] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
          port_cells_move $inst $point $rows
          dict set moved [$inst getName] 1
        }
      }
      incr moved_registers
    } else {
      puts "top_port_cells: no register drives [$bterm getName], nothing moved"
    }
  }
  if {$matched == 0} { error "top_port_cells: no output port matches $pattern" }
}

# The registers of the port stage
set stage_bterm [$block findBTerm $::env(TOP_PORT_STAGE_PIN)]
if {$stage_bterm eq "NULL"} { error "top_port_cells: no port $::env(TOP_PORT_STAGE_PIN)" }
set stage_point [port_cells_pin_point $block $stage_bterm]
set moved_stage 0
foreach pattern $::env(TOP_PORT_STAGE_REGISTERS) {
  set matched 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![port_cells_is_register $inst]} continue
    port_cells_move $inst $stage_point $rows
    dict set moved [$inst getName] 1
    incr matched
  }
  if {$matched == 0} { error "top_port_cells: no register matches $pattern" }
  incr moved_stage $matched
}
puts "top_port_cells: $moved_stage registers of the port stage moved to $::env(TOP_PORT_STAGE_PIN)"

# Gates behind the listed inputs, level by level
foreach name $::env(TOP_PORT_CONE_INPUTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { error "top_port_cells: no input port $name" }
  set point [port_cells_pin_point $block $bterm]
  set nets [list [$bterm getNet]]
  set seen {}
  set count 0
  for {set level 1} {$level <= $::env(TOP_PORT_CONE_DEPTH)} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] > $::env(TOP_PORT_CONE_FANOUT)} {
        puts "top_port_cells: $name level $level: net [$net getName] has [llength $loads] loads, not followed"
        continue
      }
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || ![port_cells_is_gate $inst]} continue
        dict set seen [$inst getName] 1
        port_cells_move $inst $point $rows
        dict set moved [$inst getName] 1
        incr count
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  puts "top_port_cells: $count gates within $::env(TOP_PORT_CONE_DEPTH) levels of $name moved to its pin"
  incr moved_gates $count
}
# Gates that serve only moved cells, found back from the moved cells' inputs, level by level. The
# global placer put them beside the logic that it had placed the moved cells with; left there, every
# path through them would run out to the middle of the strip and back in one cycle (-574 ps after
# the tree in the first run with the stage moved). Scan and clock inputs are not followed.
# Clock gates whose registers have all moved go with them, so that their enables count as moved loads
set moved_clock_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set all 1
  foreach load [$gated getITerms] {
    if {[$load isInputSignal] && ![dict exists $moved [[$load getInst] getName]]} { set all 0; break }
  }
  if {!$all} continue
  port_cells_move $inst $stage_point $rows
  dict set moved [$inst getName] 1
  incr moved_clock_gates
}
puts "top_port_cells: $moved_clock_gates clock gates of moved registers moved to $::env(TOP_PORT_STAGE_PIN)"

set fanin_gates 0
for {set level 1} {$level <= $::env(TOP_PORT_STAGE_DEPTH)} {incr level} {
  set added 0
  foreach name [dict keys $moved] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
      set driver [port_cells_driver [$iterm getNet]]
      if {$driver eq "" || [dict exists $moved [$driver getName]] || ![port_cells_is_gate $driver]} continue
      set exclusive 1
      foreach out [$driver getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $moved [[$load getInst] getName]]} { set exclusive 0 }
        }
      }
      if {!$exclusive} continue
      set box [$inst getBBox]
      port_cells_move $driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $rows
      dict set moved [$driver getName] 1
      incr added
    }
  }
  incr fanin_gates $added
  if {$added == 0} break
}
puts "top_port_cells: $fanin_gates gates that serve only moved cells moved beside the cells they serve"
puts "top_port_cells: $moved_registers output registers and $moved_gates input gates moved beside their pins"
