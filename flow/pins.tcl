# Pins

# Return the port names of a bus, lowest bit first
proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    if {[[ord::get_db_block] findBTerm $bus] eq "NULL"} {
      error "pins: no port $bus"
    }
    return [list $bus]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Return the track of a layer nearest to a coordinate across it
proc nearest_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($coordinate * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# Place a list of pins along an edge from a start coordinate, a pitch apart
proc place_pin_row {names edge layers start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set right [expr {double([$die xMax]) / $dbu}]
  set top [expr {double([$die yMax]) / $dbu}]
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [nearest_track $layer $position]
    switch $edge {
      west  {set location [list 0 $along]}
      east  {set location [list $right $along]}
      south {set location [list $along 0]}
      north {set location [list $along $top]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr index
  }
  return $position
}

set track_pitch_m4 [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set track_pitch_m5 [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
set pin_pitch [expr {$pin_pitch_tracks * $track_pitch_m4}]
set edge_layers {M4 M6}
set clock_layer M6

# West edge: scan chains at both ends, the sample input in the middle round sclk
set south_scan {}
set north_scan [list scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < 8} {
    set south_scan [concat $south_scan $pair]
  } else {
    set north_scan [concat $north_scan $pair]
  }
}
set input_low [concat srst_n [bus_bits din_valid] [bus_bits din_tag] [bus_bits din_i0] [bus_bits din_q0]]
set input_high [concat [bus_bits din_i1] [bus_bits din_q1]]
set middle [expr {$die_height / 2.0}]
place_pin_row $south_scan west $edge_layers [expr {$core_bottom + $clock_pin_clearance}] $pin_pitch
place_pin_row $input_low west $edge_layers [expr {$middle - $clock_pin_clearance - [llength $input_low] * $pin_pitch}] $pin_pitch
place_pin -pin_name sclk -layer $clock_layer -location [list 0 [nearest_track $clock_layer $middle]] -force_to_die_boundary
place_pin_row $input_high west $edge_layers [expr {$middle + $clock_pin_clearance}] $pin_pitch
place_pin_row $north_scan west $edge_layers [expr {$core_top - $clock_pin_clearance - [llength $north_scan] * $pin_pitch}] $pin_pitch

# East edge between the SRAM rows: the AHB-Lite port, hclk, then the output
set output_pins [concat [bus_bits dout_valid] [bus_bits dout_tag0] [bus_bits dout_i0] [bus_bits dout_q0] \
  [bus_bits dout_tag1] [bus_bits dout_i1] [bus_bits dout_q1]]
set fabric_pins [concat hresetn [bus_bits ahb_hsel] [bus_bits ahb_htrans] [bus_bits ahb_hwrite] [bus_bits ahb_hsize] \
  [bus_bits ahb_haddr] [bus_bits ahb_hwdata] [bus_bits ahb_hready] [bus_bits ahb_hreadyout] [bus_bits ahb_hresp] \
  [bus_bits ahb_hrdata]]
set east_low [expr {$core_bottom + $macro_height + $macro_halo_y}]
set east_high [expr {$core_top - $macro_height - $macro_halo_y}]
set east_span [expr {([llength $fabric_pins] + [llength $output_pins]) * $pin_pitch + 2.0 * $clock_pin_clearance}]
if {$east_span > $east_high - $east_low} {
  error "pins: the east pins need [format %.1f $east_span] um between the SRAM rows, which leave [format %.1f [expr {$east_high - $east_low}]] um"
}
set fabric_start [expr {($east_low + $east_high - $east_span) / 2.0}]
set fabric_end [place_pin_row $fabric_pins east $edge_layers $fabric_start $pin_pitch]
set hclk_position [expr {$fabric_end - $pin_pitch + $clock_pin_clearance}]
place_pin -pin_name hclk -layer $clock_layer -location [list $die_width [nearest_track $clock_layer $hclk_position]] -force_to_die_boundary
place_pin_row $output_pins east $edge_layers [expr {$hclk_position + $clock_pin_clearance}] $pin_pitch

# Timing bus: north pins take exactly the layer, order and x of the south pins
set bus_south [concat [bus_bits tbus_s_sync] [bus_bits tbus_s_time]]
set bus_north [concat [bus_bits tbus_n_sync] [bus_bits tbus_n_time]]
set bus_pitch [expr {$pin_pitch_tracks * $track_pitch_m5}]
set bus_start [expr {$core_left + ($west_band_width - [llength $bus_south] * $bus_pitch) / 2.0}]
place_pin_row $bus_south south M5 $bus_start $bus_pitch
place_pin_row $bus_north north M5 $bus_start $bus_pitch
