# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Swap every DFFHQN for the SDFH of the same size and threshold. Both have only QN, so the
# function is kept; the scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} continue
  set twin [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }
  set old_name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${old_name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $old_name
  incr swapped
}
puts "scan_swap: $swapped flip-flops swapped for scan flip-flops"

# Refuse any other flip-flop, because it could not join a chain
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $name] && ![regexp {^SDFH} $name]} {
    error "scan_swap: [$inst getName] ($name) has no scan twin"
  }
}

# Drive every clock gate's test enable from scan_en, and drop the tie cells that held it low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_en} continue
  $enable disconnect
  $enable connect $scan_en
  incr gates
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set tie [$driver getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
puts "scan_swap: $gates clock gate test enables joined to scan_en"
