# Final views

source flow/settings.tcl

# Read the slow and fast views and the routed design
define_corners slow fast
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $env(FINAL_INPUT_DB)
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $env(STAGE_DIR)/final.odb
write_def $env(STAGE_DIR)/rsmp.def
write_verilog -remove_cells $physical_cells $env(STAGE_DIR)/rsmp.v

# Extract the routed wires and time both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(STAGE_DIR)/rsmp.spef
read_spef $env(STAGE_DIR)/rsmp.spef
source flow/report_stage.tcl
report_stage final $env(STAGE_DIR)/reports
