# Synthesis of rsmp

set thread_count $env(THREADS)
set out_dir $env(SYNTH_DIR)
set_thread_count $thread_count

# Read the slow corner, cells before the macro
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use -quiet $env(DONT_USE_CELLS)
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEFS)

# Keep every register of the RTL and its polarity, so that the netlist pairs with the RTL
# register by register in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {srst_n hresetn}

# Group the cells by unit for the floorplan's area table, optimizing over the unit borders as a
# flat build does
if {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy -all -across
}

# Read the RTL
set parameters {}
if {$env(TAPS) ne ""} {
  set parameters [list -parameter TAPS=$env(TAPS)]
}
read_rtl -top $env(DESIGN_TOP) {*}$parameters $env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# Build
puts "synthesis: building $env(DESIGN_TOP) with $thread_count threads"
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/rsmp.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_results
