# Routing of the low-power mask set

source flow/lp/settings.tcl

# Read the slow and fast views and the design with its trees
define_corners slow fast
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $env(CTS_DB)
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Keep the SRAM inputs' extra hold margin, as in the clock tree stage
set hold_margin 6.0
set sram_hold_margin 15.0
set_clock_uncertainty -hold [expr {8.0 + $sram_hold_margin}] [get_pins -hierarchical */rclk]
set_clock_uncertainty -hold [expr {8.0 + $sram_hold_margin}] [get_pins -hierarchical */wclk]

# Route signals on M2 to M7, and the clock trunks on M5 and M6
set tree_layers M5-M6
set_routing_layers -signal $signal_layers -clock $tree_layers
set_wire_rc -clock -layer M5

# Return the number of markers in a report of the global or detailed router
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [llength [regexp -all -inline {violation type} [read $channel]]]
  close $channel
  return $count
}

# Route globally
set_global_routing_layer_adjustment M2-M7 $route_layer_adjustment
global_route -congestion_report_file $env(STAGE_DIR)/congestion.rpt -verbose
puts "route: [marker_count $env(STAGE_DIR)/congestion.rpt] congested edges in the first global route"
estimate_parasitics -global_routing
puts [format "route: worst slack at global route: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps" \
  [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# Repair only what the global routes broke, since every change reroutes nets that met their
# capacity. Hold is repaired again wherever the routes took an end below its margin.
set overflow [marker_count $env(STAGE_DIR)/congestion.rpt]
set setup_worst [worst_slack -max]
set hold_worst [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
if {$setup_worst < 0.0} {
  repair_design
  repair_timing -setup -setup_margin 2.0
  if {[worst_slack -max] < 0.0} {
    puts "route: LVT leaves setup at [format %.1f [worst_slack -max]] ps, SLVT is freed"
    unset_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin 2.0
  }
}
if {$hold_worst < $hold_margin} {
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells
}
if {$setup_worst < 0.0 || $hold_worst < $hold_margin} {
  detailed_placement
  check_placement
  global_route -congestion_report_file $env(STAGE_DIR)/congestion_repair.rpt
  set overflow [marker_count $env(STAGE_DIR)/congestion_repair.rpt]
  puts "route: $overflow congested edges after repair"
  estimate_parasitics -global_routing
  puts [format "route: worst slack after repair: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
write_db $env(STAGE_DIR)/global_route.odb

# Stop before detailed routing while the global route overflows
if {$overflow > 0} {
  error "route: the global route still overflows on $overflow edges"
}

# Check antennas on the global routes
check_antennas -report_file $env(STAGE_DIR)/antenna_global.rpt

# Route in detail
detailed_route -output_drc $env(STAGE_DIR)/route_drc.rpt -verbose 1

# The router writes its report also when it finds nothing, so a missing report is a failed check
if {![file exists $env(STAGE_DIR)/route_drc.rpt]} {
  error "route: no router report $env(STAGE_DIR)/route_drc.rpt"
}

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# Check antennas and the router's rules on the final wires
set antenna_count [check_antennas -report_file $env(STAGE_DIR)/antenna.rpt]
set drc_count [marker_count $env(STAGE_DIR)/route_drc.rpt]

# Save the stage before extraction, which drops the router's patches
write_db $env(STAGE_DIR)/route.odb
write_def $env(STAGE_DIR)/rsmp.def

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(STAGE_DIR)/rsmp.spef
read_spef $env(STAGE_DIR)/rsmp.spef
source flow/report_stage.tcl
report_stage route $env(STAGE_DIR)/reports [list overflow $overflow "router violations" $drc_count "antenna violations" $antenna_count]
