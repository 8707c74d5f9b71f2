# Two-copy assembly

set pair_dir $env(PAIR_DIR)
set block_master rsmp
set copies {u_copy0 u_copy1}
set prefixes {u_copy0 copy0_ u_copy1 copy1_}
set supplies {VDD POWER VSS GROUND}

# Read the block's abstract
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}
read_lef $env(PAIR_BLOCK_LEF)
read_liberty $env(PAIR_BLOCK_LIB)
read_verilog $env(PAIR_NETLIST)
link_design rsmp_pair

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $block_master]
set block_width [$master getWidth]
set block_height [$master getHeight]
puts [format "pair: block %s is %.3f x %.3f um" $block_master \
  [expr {double($block_width) / $dbu}] [expr {double($block_height) / $dbu}]]

# Size the die
# The copies abut with no gap, so the die is one block wide and two blocks high
set die_box [list 0 0 [expr {double($block_width) / $dbu}] [expr {2.0 * $block_height / $dbu}]]
initialize_floorplan -die_area $die_box -core_area $die_box -site asap7sc7p5t
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set die [$block getDieArea]
puts [format "pair: die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Repeat the tracks in each copy
# The block's height, 95.850 um, is no whole number of M4 or M6 pitches, so copy 1's pins lie
# 42 nm off a grid that runs on from copy 0. Each copy keeps its own tracks across the whole
# width, as the block was routed on them, and the seam is a track boundary.
set copy_heights [list 0 $block_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} continue
  set patterns_x {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend patterns_x [$grid getGridPatternX $index]
  }
  set patterns_y {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lappend patterns_y [$grid getGridPatternY $index]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    lassign $pattern origin count step
    set count [expr {($block_height - $origin + $step - 1) / $step}]
    foreach offset $copy_heights {
      $grid addGridPatternY [expr {$origin + $offset}] $count $step
    }
  }
}

# Place the copies
# Both stay in R0: a mirrored copy would put its north bus pins on the south edge and its straps
# on other tracks.
foreach name $copies offset $copy_heights {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setOrigin 0 $offset
  $inst setPlacementStatus FIRM
  puts [format "pair: %s at (0.000, %.3f) R0" $name [expr {double($offset) / $dbu}]]
}

# Remove the rows
# The pair holds no cell of its own, since the abstract blocks M1 to M9 over each copy
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# Draw each port over its copy's pin
# A port takes the shape of the pin that its net meets at the die's edge, on the same layer and
# track, read from the abstract. The bus pins at the seam touch their partners and need no port.
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        set on_edge [expr {[$rect xMin] == [$die xMin] || [$rect xMax] == [$die xMax] || \
          [$rect yMin] == [$die yMin] || [$rect yMax] == [$die yMax]}]
        if {$on_edge} {
          lappend shapes [list [$geometry getTechLayer] $rect]
          set pin_name [dict get $prefixes [$inst getName]][[$iterm getMTerm] getName]
        }
      }
    }
  }
  if {[llength $shapes] != 1} {
    error "pair: port [$bterm getName] meets [llength $shapes] pin shapes on the die's edge, not 1"
  }
  if {[$bterm getName] ne $pin_name} {
    error "pair: port [$bterm getName] meets the pin of $pin_name"
  }
  lassign [lindex $shapes 0] layer rect
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
  incr port_count
}
puts "pair: drew $port_count signal ports over the copies' pins"

# Check the ports against the tracks
set off_track {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {[lsearch -exact -integer $tracks $centre] < 0} {
        lappend off_track [$bterm getName]
      }
    }
  }
}
if {[llength $off_track]} {
  error "pair: [llength $off_track] ports off their layer's tracks: [lrange $off_track 0 9]"
}
puts "pair: every signal port is centred on a track of its layer"

# Join the bus across the seam
# Each bit of copy 0's north bus sits on the same layer, x and width as copy 1's south pin and
# touches it at the seam. A wire of the pair's own, laid over the two pins and no further, makes
# the join a routed net that the sign-off trace and the deck's window draw both see.
set seam_y $block_height
set seam_bits 0
foreach net [$block getNets] {
  if {![string match seam_* [$net getName]]} continue
  set ends {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        lappend ends [list [$geometry getTechLayer] [$rect xMin] [$rect xMax] [$rect yMin] [$rect yMax] $iterm]
      }
    }
  }
  lassign [lsort -index 3 -integer $ends] south north
  if {[llength $ends] != 2 || [lrange $south 0 2] ne [lrange $north 0 2] || [lindex $south 4] != $seam_y || \
      [lindex $north 3] != $seam_y} {
    set shown {}
    foreach end $ends {
      lassign $end layer x_min x_max y_min y_max
      lappend shown [format "%s x %.3f to %.3f y %.3f to %.3f" [$layer getName] [expr {double($x_min) / $dbu}] \
        [expr {double($x_max) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]
    }
    error "pair: [$net getName] does not join across the seam: [join $shown {, }]"
  }
  lassign $south layer x_min x_max y_min
  lassign $north - - - - y_max
  set x [expr {($x_min + $x_max) / 2}]
  set half_width [expr {($x_max - $x_min) / 2}]
  if {$half_width * 2 != [$layer getWidth]} {
    error "pair: [$net getName] pins are [expr {$x_max - $x_min}] wide, not the layer's wire width"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {$y_min + $half_width}]
  $encoder addITerm [lindex $south 5]
  $encoder addPoint $x [expr {$y_max - $half_width}]
  $encoder addITerm [lindex $north 5]
  $encoder end
  incr seam_bits
}
puts "pair: $seam_bits bus bits joined across the seam at y = [expr {double($seam_y) / $dbu}] um"

# Connect the supplies
foreach {supply use} $supplies {
  set net [odb::dbNet_create $block $supply]
  $net setSpecial
  $net setSigType $use
  add_global_connection -net $supply -inst_pattern .* -pin_pattern "^${supply}$" -[string tolower $use]
}
global_connect

# Draw each supply port over the straps
# The abstract's straps of a supply run the full height of each copy on M9, so a port over the
# strap of both copies joins them at the seam.
foreach {supply use} $supplies {
  set net [$block findNet $supply]
  set bterm [odb::dbBTerm_create $net $supply]
  $bterm setSigType $use
  $bterm setIoType INOUT
  set straps [dict create]
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        if {[$rect dy] != $block_height} continue
        set layer [$geometry getTechLayer]
        dict lappend straps [list [$layer getName] [$rect xMin] [$rect xMax]] [list [$rect yMin] [$rect yMax]]
      }
    }
  }
  dict for {strap spans} $straps {
    lassign $strap layer_name x_min x_max
    set spans [lsort -index 0 -integer $spans]
    if {[llength $spans] != 2 || [lindex $spans 0 1] != [lindex $spans 1 0]} {
      error "pair: $supply strap $strap does not run through both copies: $spans"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_min [lindex $spans 0 0] $x_max [lindex $spans 1 1]
    $bpin setPlacementStatus FIRM
  }
  puts "pair: $supply port on [dict size $straps] straps through both copies"
}

# Extract the pair's wires
# The kit has one set of extraction rules, so the same values serve the slow and fast corners. Each
# bus bit is 0.144 um of M5, and each port lies on its pin.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $pair_dir/rsmp_pair.spef

# Write the assembly
write_db $pair_dir/rsmp_pair.odb
write_def $pair_dir/rsmp_pair.def
write_verilog $pair_dir/rsmp_pair.v
puts "pair: wrote $pair_dir/rsmp_pair.def"
