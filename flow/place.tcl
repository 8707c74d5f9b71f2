# Placement

source flow/settings.tcl
source flow/libs.tcl
read_db $env(FLOORPLAN_DB)
source flow/timing_setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Place roughly to learn where the flip-flops sit, then stitch the chains by location
global_placement -density $place_density -overflow $stitch_overflow
source flow/scan_stitch.tcl

# Buffer the ports and place for timing
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Repair slew, load and setup on estimated wires
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts "place: worst slack before repair [format %.1f [worst_slack -max]] ps"
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
global_connect

# Save the stage
write_db $env(STAGE_DIR)/place.odb
write_def $env(STAGE_DIR)/rsmp.def
write_verilog -remove_cells $physical_cells $env(STAGE_DIR)/rsmp.v
source flow/report_place.tcl

# Write the functional netlist, without the scan outputs, for the equivalence check
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_cells $env(STAGE_DIR)/rsmp_functional.v

# Stop on the faults that the reports found
if {[llength $faults]} {
  error "place: [llength $faults] faults"
}
puts "place: no unconstrained endpoint, misplaced macro or loose supply pin"
