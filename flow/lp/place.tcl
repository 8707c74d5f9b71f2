# Placement of the low-power mask set

source flow/lp/settings.tcl
source flow/libs.tcl
read_db $env(FLOORPLAN_DB)
source flow/timing_setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place roughly to learn where the flip-flops sit, then stitch the chains by location
global_placement -density $place_density -overflow $stitch_overflow
source flow/scan_stitch.tcl

# Buffer the ports and place for timing
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Stand each SRAM clock gate beside the clock pin that it drives, west of the SRAM's halo, so that
# the gated net to the 25 fF pin stays short; legalization moves it to the nearest free site
set gates_placed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $sram_gate_pattern [$inst getName]]} continue
  set pin_box {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
    }
  }
  if {$pin_box eq ""} {
    error "place: [$inst getName] drives no SRAM clock pin"
  }
  set gate_width [[$inst getMaster] getWidth]
  set x [expr {[$pin_box xMin] - round(($macro_halo_x + 0.5) * $dbu) - $gate_width}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr gates_placed
}
if {$gates_placed != 18} {
  error "place: $gates_placed SRAM clock gates found, not 18"
}
puts "place: $gates_placed SRAM clock gates beside their SRAM clock pins"

# Spare clusters of release 1.1, for the mask set's own metal changes: a tie and the spare mix at
# the centre of the cells of the register block, the slot table and the output stage. Every input
# is tied low, and the combinational spares are kept from repair.
foreach {cluster pattern} $spare_clusters {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "place: no instance matches $pattern for the spare cluster $cluster"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $centre_x $centre_y
  $tie setPlacementStatus PLACED
  set number 0
  foreach master $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$number]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$centre_x + 1000 * ($number % 4)}] [expr {$centre_y + 540 * ($number / 4)}]
    $inst setPlacementStatus PLACED
    if {![string match DFF* $master]} {
      $inst setDoNotTouch 1
    }
    incr number
  }
  puts "place: spare cluster $cluster at [format {%.1f %.1f} [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]] um,\
    centre of $count cells of $pattern"
}
global_connect

# Repair slew, load and setup on estimated wires
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts "place: worst slack before repair [format %.1f [worst_slack -max]] ps"

# Return the share of SLVT among the logic cells, taps and fill left out
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match $::slvt_cells [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

# Repair setup on LVT
repair_timing -setup -skip_last_gasp
puts [format "place: worst slack after repair %.1f ps, SLVT share %.1f%%" [worst_slack -max] [expr {100.0 * [slvt_share]}]]
detailed_placement
check_placement
global_connect

set slvt_final [slvt_share]
puts [format "place: SLVT share %.1f%% of the logic cells, spares included" [expr {100.0 * $slvt_final}]]

# Save the stage
write_db $env(STAGE_DIR)/place.odb
write_def $env(STAGE_DIR)/rsmp.def
write_verilog -remove_cells $physical_cells $env(STAGE_DIR)/rsmp.v
source flow/report_place.tcl

# Write the functional netlist, without the scan outputs and the spare cells, for the equivalence
# check
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach {cluster pattern} $spare_clusters {
  odb::dbNet_destroy [$block findNet spare_${cluster}_low]
}
write_verilog -remove_cells $physical_cells $env(STAGE_DIR)/rsmp_functional.v

# Stop on the faults that the reports found, and on an SLVT share over the limit
if {$slvt_final > $slvt_share_limit} {
  lappend faults [format "SLVT share %.1f%% over %.0f%%" [expr {100.0 * $slvt_final}] [expr {100.0 * $slvt_share_limit}]]
}
if {[llength $faults]} {
  error "place: [llength $faults] faults: $faults"
}
puts "place: no unconstrained endpoint, misplaced macro or loose supply pin"
