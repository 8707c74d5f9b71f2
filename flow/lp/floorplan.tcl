# Floorplan of the low-power mask set

source flow/lp/settings.tcl
source flow/libs.tcl
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $env(SYNTH_NETLIST)
link_design $env(DESIGN_TOP)
source flow/timing_setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set scan_targets [dict create {*}$scan_masters]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_targets [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_targets [$master getName]]]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
puts [format "floorplan: cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]

# The outline was fixed at RTL freeze (doc/floorplan.rst, "Die size", gives its derivation from the
# cell area). Rows and sites must tile the core exactly.
set die_width $fixed_die_width
set die_height $fixed_die_height
set core_left $core_margin
set core_bottom $core_margin
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set row_count [expr {int(round($core_height / $row_height))}]
set site_count [expr {int(round($core_width / $site_width))}]
if {abs($row_count * $row_height - $core_height) > 1e-6 || abs($site_count * $site_width - $core_width) > 1e-6} {
  error [format "floorplan: core %.3f x %.3f um is not a whole number of rows and sites" $core_width $core_height]
}
puts [format "floorplan: die %.3f x %.3f um (ratio %.3f, %.1f um2), core %.3f x %.3f um, %d rows of %d sites" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
  $core_width $core_height $row_count $site_count]

# Utilization that the netlist is expected to reach at placement in this core, before taps
set expected_area [expr {$cell_area * (1.0 + $placement_growth) + $scan_growth + $macro_area}]
puts [format "floorplan: expected utilization at placement %.2f%% (target %.1f%%), before taps" \
  [expr {100.0 * $expected_area / ($core_width * $core_height)}] [expr {100.0 * $target_utilization}]]

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl
source flow/fast/floorplan_query.tcl
source flow/regions.tcl

# Cut the rows round the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/pdn.tcl
source flow/scan_swap.tcl

write_db $env(STAGE_DIR)/floorplan.odb
write_def $env(STAGE_DIR)/floorplan.def
report_design_area

# Utilization of the floorplan: cells, taps and SRAMs over the core
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: utilization %.2f%% with taps and scan flip-flops, before placement repair" \
  [expr {100.0 * $instance_area / ($core_width * $core_height)}]]
