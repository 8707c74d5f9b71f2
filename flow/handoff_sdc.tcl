# Hand-off constraints

set mode $env(HANDOFF_MODE)

# Read the routed block at the slow corner
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $env(VIEW_DEF)
read_spef $env(HANDOFF_SPEF)

# Resolve the port budgets against the built clock trees
# The mode's constraints count port delays from the mean clock arrival at the registers, which a
# procedure finds in the built trees. The written file names the register clock pin that stands
# for the mean, so it needs no procedure of the flow.
set ::clock_tree_built 1
set mode_sdc_variable [string toupper $mode]_SDC
set mode_sdc [expr {[info exists env($mode_sdc_variable)] ? $env($mode_sdc_variable) : "constraints/$mode.sdc"}]
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $env(HANDOFF_DIR)/rsmp_$mode.sdc
puts "handoff: wrote $env(HANDOFF_DIR)/rsmp_$mode.sdc"
