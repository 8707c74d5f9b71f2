# Floorplan

source flow/settings.tcl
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

# Size the die at the aspect ratio for the target utilization at placement. The die height h
# solves (ratio h - 2 margin)(h - 2 margin) = core area, and the taps follow from the rows.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set placed_area [expr {$cell_area * (1.0 + $placement_growth) + $scan_growth + $macro_area}]
set core_area [expr {$placed_area / $target_utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
  set b [expr {-2.0 * $core_margin * ($aspect_ratio + 1.0)}]
  set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
  set row_count [expr {int(round(($die_height - 2.0 * $core_margin) / $row_height))}]
  set taps_per_row [expr {2 + ceil($aspect_ratio * $die_height / (2.0 * $tap_distance))}]
  set core_area [expr {($placed_area + $row_count * $taps_per_row * $tap_area) / $target_utilization}]
}
set core_height [expr {$row_count * $row_height}]
set site_count [expr {int(round(($aspect_ratio * ($core_height + 2.0 * $core_margin) - 2.0 * $core_margin) / $site_width))}]
set core_width [expr {$site_count * $site_width}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "floorplan: die %.3f x %.3f um (ratio %.3f), core %.3f x %.3f um, %d rows of %d sites" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $row_count $site_count]

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl
source flow/regions.tcl

# Cut the rows round the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/pdn.tcl
source flow/scan_swap.tcl

write_db $env(STAGE_DIR)/floorplan.odb
write_def $env(STAGE_DIR)/floorplan.def
report_design_area
