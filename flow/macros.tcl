# Bank SRAMs

# Find the SRAMs and order them by bank
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "macros: [$inst getName] has no bank index"
  }
  lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
set bank_count [llength $banks]
if {$bank_count == 0} {
  error "macros: no $macro_master in the netlist"
}

# Columns of two banks fill the east band, with each bank cluster west of its SRAM
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set column_count [expr {($bank_count + 1) / 2}]
set cluster_width [expr {$bank_cluster_area / $macro_height}]
set column_pitch [expr {ceil(($macro_width + $cluster_width + 2.0 * $macro_halo_x) / $site_width) * $site_width}]
set east_band_width [expr {$column_count * $column_pitch}]
puts [format "macros: %d banks in %d columns, pitch %.3f um, east band %.3f um" \
  $bank_count $column_count $column_pitch $east_band_width]

# Place even banks flush with the south edge and odd banks flush with the north edge, pins west
foreach entry $banks {
  lassign $entry bank inst
  set column [expr {$bank / 2}]
  set x [expr {$core_right - ($column_count - $column - 1) * $column_pitch - $macro_width}]
  if {$bank % 2 == 0} {
    set y $core_bottom
    set orientation R0
  } else {
    set y [expr {$core_top - $macro_height}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: bank %d at %.3f %.3f %s" $bank $x $y $orientation]
}
