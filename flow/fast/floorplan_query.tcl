# Pins and SRAM positions of release 1.0

# Put every pin and SRAM where release 1.0's floorplan has it, and count those that the base's
# floorplan scripts had put elsewhere. The die must be release 1.0's.

source $base_floorplan_table
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $base_die || $base_units != $dbu} {
  error "floorplan: the die differs from release 1.0's ($base_die at $base_units units a micron)"
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# SRAMs
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict set insts_by_name [plain_name [$inst getName]] $inst
  }
}
if {[dict size $insts_by_name] != [llength $base_macros]} {
  error "floorplan: [dict size $insts_by_name] SRAMs here, [llength $base_macros] in release 1.0"
}
set macros_moved 0
foreach entry $base_macros {
  lassign $entry name x y orientation
  if {![dict exists $insts_by_name $name]} {
    error "floorplan: no SRAM $name here"
  }
  set inst [dict get $insts_by_name $name]
  lassign [$inst getLocation] old_x old_y
  if {$old_x != $x || $old_y != $y || [$inst getOrient] ne $orientation} {
    incr macros_moved
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Signal pins
set bterms_by_name [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  dict set bterms_by_name [plain_name [$bterm getName]] $bterm
}
if {[dict size $bterms_by_name] != [llength $base_pins]} {
  error "floorplan: [dict size $bterms_by_name] signal pins here, [llength $base_pins] in release 1.0"
}
set pins_moved 0
foreach entry $base_pins {
  lassign $entry name layer_name x1 y1 x2 y2
  if {![dict exists $bterms_by_name $name]} {
    error "floorplan: no pin $name here"
  }
  set bterm [dict get $bterms_by_name $name]
  set layer [$tech findLayer $layer_name]
  set same 0
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 1} {
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] == 1} {
      set box [lindex $boxes 0]
      set same [expr {[$box getTechLayer] eq $layer && [$box xMin] == $x1 && [$box yMin] == $y1 \
        && [$box xMax] == $x2 && [$box yMax] == $y2}]
    }
  }
  if {$same} continue
  incr pins_moved
  foreach bpin $bpins {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}
puts "floorplan: [llength $base_pins] pins and [llength $base_macros] SRAMs at release 1.0's positions\
  ($pins_moved pins and $macros_moved SRAMs had been put elsewhere)"
