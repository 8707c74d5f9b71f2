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

# Centres of the SRAM's signal pins along y, in database units, for an orientation and a y origin
set macro_height_dbu [$master getHeight]
set pin_offsets {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  lappend pin_offsets [expr {([$box yMin] + [$box yMax]) / 2}]
}
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}

# Return 1 when every signal pin of an SRAM at y0 in this orientation lies on an M4 track
proc pins_on_tracks {orientation y0} {
  foreach offset $::pin_offsets {
    if {$orientation eq "R0"} {
      set y [expr {$y0 + $offset}]
    } else {
      set y [expr {$y0 + $::macro_height_dbu - $offset}]
    }
    if {![dict exists $::m4_tracks $y]} {
      return 0
    }
  }
  return 1
}

# Return {row y orientation} of the row nearest the given core edge at which the SRAM's signal pins
# fall on the kit's M4 tracks in the given orientation
proc sram_row {edge orientation} {
  set row_dbu [expr {round($::row_height * $::dbu)}]
  set bottom [expr {round($::core_bottom * $::dbu)}]
  set rows [expr {int(round(($::core_top - $::core_bottom) / $::row_height))}]
  set last [expr {int(floor((round($::core_top * $::dbu) - $::macro_height_dbu - $bottom) / double($row_dbu)))}]
  for {set step 0} {$step <= $last} {incr step} {
    set row [expr {$edge eq "south" ? $step : $last - $step}]
    set y0 [expr {$bottom + $row * $row_dbu}]
    if {[pins_on_tracks $orientation $y0]} {
      return [list $row [expr {double($y0) / $::dbu}] $orientation]
    }
  }
  error "macros: no row near the $edge edge puts the $::macro_master pins on M4 tracks in $orientation"
}

# Place even banks against the south edge and odd banks against the north edge, pins west, on the
# row and site grid and with their pins on M4 tracks
set south_row [sram_row south $sram_south_orientation]
set north_row [sram_row north $sram_north_orientation]
puts [format "macros: south banks on row %d at %.3f um %s, north banks on row %d at %.3f um %s" {*}$south_row {*}$north_row]
foreach entry $banks {
  lassign $entry bank inst
  set column [expr {$bank / 2}]
  set right_edge [expr {$core_right - ($column_count - $column - 1) * $column_pitch}]
  set sites [expr {int(floor(($right_edge - $macro_width - $core_left) / $site_width + 1e-6))}]
  set x [expr {$core_left + $sites * $site_width}]
  lassign [expr {$bank % 2 == 0 ? $south_row : $north_row}] row y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: bank %d at %.3f %.3f %s" $bank $x $y $orientation]
}
