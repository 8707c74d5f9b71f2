# Metal change: spliced layout saved

source flow/settings.tcl
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $env(STAGE_DIR)/spliced.def
set block [ord::get_db_block]

# Check antennas and the router's rules on the changed nets
set antenna_count [check_antennas -report_file $env(STAGE_DIR)/antenna.rpt]
# The router writes its report also when it finds nothing, so a missing report is a failed check,
# never zero violations.
if {![file exists $env(STAGE_DIR)/route_drc.rpt]} {
  error "metal: no router report $env(STAGE_DIR)/route_drc.rpt, so the router's rules are unchecked"
}
set channel [open $env(STAGE_DIR)/route_drc.rpt]
set drc_count [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "metal: $drc_count router violations, $antenna_count antenna violations"

# Count the nets left open
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
    puts "metal: net [$net getName] has no wire"
  }
}
puts "metal: $open_nets nets with pins and no wire"
if {$drc_count > 0 || $antenna_count > 0 || $open_nets > 0} {
  error "metal: the spliced layout is not clean"
}

write_db $env(STAGE_DIR)/metal.odb
write_def $env(STAGE_DIR)/rsmp.def
