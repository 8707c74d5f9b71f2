# Floorplan and scan check

source [expr {[info exists env(CHECK_SETTINGS)] ? $env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set def_file $env(CHECK_DEF)

# Targets of the specification: the outline fixed at RTL freeze, 2.2:1 with the long edges north
# and south. The eight-tap derivative names its own outline and SRAM count.
set spec_die_width [expr {[info exists env(CHECK_DIE_WIDTH)] ? $env(CHECK_DIE_WIDTH) : "210.870"}]
set spec_die_height [expr {[info exists env(CHECK_DIE_HEIGHT)] ? $env(CHECK_DIE_HEIGHT) : "95.850"}]
set spec_banks [expr {[info exists env(CHECK_BANKS)] ? $env(CHECK_BANKS) : ""}]
set spec_ratio 2.2
set ratio_bounds {2.19 2.21}
set spec_utilization 53.0
set spec_top_layer M7
set spec_chains 16
set utilization_tolerance 1.5
set scan_enable_fanout 64

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
set checks 0

# Convert database units to microns
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Record one check and print its outcome
proc expect {condition message} {
  incr ::checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    lappend ::failures $message
  }
}

# Flow settings
expect {abs($fixed_die_width - $spec_die_width) < 1e-9 && abs($fixed_die_height - $spec_die_height) < 1e-9} \
  "the floorplan sets the outline $spec_die_width x $spec_die_height um ($fixed_die_width x $fixed_die_height)"
expect {abs(100.0 * $target_utilization - $spec_utilization) < 1e-9} "the floorplan aims at $spec_utilization% utilization ([expr {100.0 * $target_utilization}]%)"
expect {$sample_chain_count + 1 == $spec_chains} "the stitch makes $spec_chains chains ([expr {$sample_chain_count + 1}])"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
puts [format "check: die %.3f x %.3f um, core %.3f x %.3f um" $width $height [um [$core dx]] [um [$core dy]]]
expect {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round($spec_die_width * $dbu) && [$die yMax] == round($spec_die_height * $dbu)} \
  [format "die is the fixed outline 0 0 %.3f %.3f um" $spec_die_width $spec_die_height]
expect {$width > $height} "long edges run north and south"
expect {$ratio >= [lindex $ratio_bounds 0] && $ratio <= [lindex $ratio_bounds 1]} \
  [format "outline ratio %.4f is %.1f:1, within %s to %s" $ratio $spec_ratio {*}$ratio_bounds]

# Utilization of cells, taps and macros over the core
set instance_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $instance_area / ([um [$core dx]] * [um [$core dy]])}]
expect {abs($utilization - $spec_utilization) <= $utilization_tolerance} \
  [format "utilization %.2f%% is %.0f%% within %.1f points" $utilization $spec_utilization $utilization_tolerance]

# SRAMs: against the north or south core edge, pins facing west, origin on the site grid and
# signal pins on the kit's M4 tracks, one per bank
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set site_dbu 0
set row_dbu 0
foreach row [$block getRows] {
  set site_dbu [[$row getSite] getWidth]
  set row_dbu [[$row getSite] getHeight]
  break
}
# Rows and the SRAM pins' M4 tracks meet again every 2.16 um, so an SRAM on both grids may stand
# up to that far from its edge
set track_period [expr {round(2.16 * $dbu)}]
set bank_count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    expect 0 "macro [$inst getName] is a $macro_master"
    continue
  }
  incr bank_count
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set name [$inst getName]
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  expect {$orientation in {R0 MX}} "$name faces its pins west ($orientation)"
  expect {([$box yMin] - [$core yMin] < $track_period && [$box yMin] >= [$core yMin]) || ([$core yMax] - [$box yMax] < $track_period && [$box yMax] <= [$core yMax])} \
    [format "%s lies within %.2f um of the north or south core edge" $name [um $track_period]]
  expect {$site_dbu > 0 && ([$box xMin] - [$core xMin]) % $site_dbu == 0 && ([$box yMin] - [$core yMin]) % $row_dbu == 0} \
    [format "%s has its origin on the site grid (%.3f %.3f um)" $name [um [$box xMin]] [um [$box yMin]]]
  set off_track {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![dict exists $m4_tracks $y]} {
      lappend off_track [[$iterm getMTerm] getName]
    }
  }
  expect {[llength $off_track] == 0} "$name has every signal pin on an M4 track ([llength $off_track] off: [lrange $off_track 0 2])"
  expect {[$box xMax] <= [$core xMax] && [$box xMin] >= [$core xMax] - [$core dx] / 2} "$name lies in the east half of the core"
}
expect {$bank_count > 0 && [llength $macros] == $bank_count} "$bank_count SRAMs and no other macro"
if {$spec_banks ne ""} {
  set columns [dict create]
  foreach inst $macros {
    dict set columns [[$inst getBBox] xMin] 1
  }
  expect {$bank_count == $spec_banks && [dict size $columns] == ($spec_banks + 1) / 2} \
    "$spec_banks SRAMs in [expr {($spec_banks + 1) / 2}] columns ($bank_count in [dict size $columns])"
}

# Keep-outs: no row and no cell inside the halo of an SRAM
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      incr intrusions
    }
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      incr intrusions
    }
  }
}
expect {$intrusions == 0} "no row or cell inside an SRAM halo ($intrusions found)"

# Pins: side and layer by port group
set pin_sides {
  {^(sclk|srst_n|din_.*|scan_.*)$}   west  {M4 M6}
  {^(hclk|hresetn|dout_.*|ahb_.*)$}  east  {M4 M6}
  {^tbus_s_.*$}                      south {M5}
  {^tbus_n_.*$}                      north {M5}
  {^(VDD|VSS)$}                      mesh  {M9}
}
set misplaced {}
set bus_x [dict create]
set bus_layer [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach {pattern group_side layers} $pin_sides {
    if {[regexp $pattern $name]} {
      set side $group_side
      set allowed $layers
      break
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name has no side"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        lappend misplaced "$name on $layer"
      }
      switch $side {
        west  {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        east  {set on_edge [expr {[$box xMax] == [$die xMax]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
        mesh  {
          set span [$bpin getBBox]
          set on_edge [expr {[$span yMin] == [$die yMin] && [$span yMax] == [$die yMax]}]
        }
      }
      if {!$on_edge} {
        lappend misplaced "$name is off the $side edge"
      }
      if {$side in {south north}} {
        dict set bus_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
        dict set bus_layer $name $layer
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name has no pin shape"
  }
}
expect {[llength $misplaced] == 0} "every pin on its side and layer [lrange $misplaced 0 5]"

# Timing bus: each north pin takes the layer and x of its south pin, so the order follows
set mirror_faults {}
foreach south [dict keys $bus_x] {
  if {![string match tbus_s_* $south]} continue
  set north [string map {tbus_s_ tbus_n_} $south]
  if {![dict exists $bus_x $north]} {
    lappend mirror_faults "$north missing"
  } elseif {[dict get $bus_x $north] != [dict get $bus_x $south] || [dict get $bus_layer $north] ne [dict get $bus_layer $south]} {
    lappend mirror_faults "$north is off $south"
  }
}
set south_order [lmap name [lsort -command {apply {{a b} {expr {[dict get $::bus_x $a] - [dict get $::bus_x $b]}}}} \
  [lsearch -all -inline [dict keys $bus_x] tbus_s_*]] {string map {tbus_s_ tbus_n_} $name}]
set north_order [lsort -command {apply {{a b} {expr {[dict get $::bus_x $a] - [dict get $::bus_x $b]}}}} \
  [lsearch -all -inline [dict keys $bus_x] tbus_n_*]]
expect {[llength $mirror_faults] == 0 && $south_order eq $north_order && [llength $south_order] > 0} \
  "tbus_n_* mirror tbus_s_* in order, layer and x with zero offset [lrange $mirror_faults 0 3]"

# Routing layers: nothing above M7 but the supply mesh
set top_layer [lindex [split $signal_layers -] 1]
set top_clock_layer [lindex [split $clock_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
expect {$top_layer eq $spec_top_layer} "signal routing stops at $spec_top_layer ($signal_layers)"
expect {[[[ord::get_db_tech] findLayer $top_clock_layer] getRoutingLevel] <= $top_level} "clock routing stops at $spec_top_layer ($clock_layers)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
expect {$high_wires == 0} "no signal wire above $top_layer ($high_wires found)"

# Return the sinks of a net behind buffers and inverters
proc sinks_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp $::repeater_cells $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Return the port that clocks an instance, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? [$cell findITerm CLK] : ""}]
    if {$input eq ""} {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
          break
        }
      }
    }
    set net [$input getNet]
  }
  return ""
}

# Tell whether a flip-flop's clock pin is driven by a tie-low cell
proc clock_tied_low {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Scan: every flip-flop a scan flip-flop on one chain of one clock. Spare flip-flops stand on no
# chain, so those that CHECK_SPARES names are left out while their clock pin is tied low.
set spare_patterns [expr {[info exists env(CHECK_SPARES)] ? $env(CHECK_SPARES) : {}}]
set scan_flops {}
set plain_flops 0
set spare_flops 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    set spare 0
    foreach pattern $spare_patterns {
      if {[string match $pattern [$inst getName]] && [clock_tied_low $inst]} {
        set spare 1
      }
    }
    if {$spare} {
      incr spare_flops
    } else {
      incr plain_flops
    }
  }
}
expect {$plain_flops == 0} "every flip-flop is a scan flip-flop ($plain_flops plain, $spare_flops spares tied low)"

set chained {}
set chain_faults {}
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain is open after $length flip-flops"
      break
    }
    set ports {}
    set scan_inputs {}
    foreach sink [sinks_through_buffers $net] {
      if {[lindex $sink 0] eq "port"} {
        lappend ports [lindex $sink 1]
      } elseif {[lindex $sink 2] eq "SI"} {
        lappend scan_inputs [lindex $sink 1]
      }
    }
    if {[llength $scan_inputs] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        lappend chain_faults "chain $chain stops after $length flip-flops short of scan_out\[$chain\]"
      }
      break
    }
    if {[llength $scan_inputs] != 1} {
      lappend chain_faults "chain $chain forks after $length flip-flops"
      break
    }
    set inst [lindex $scan_inputs 0]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "[$inst getName] is on two chains"
      break
    }
    dict set chained [$inst getName] $chain
    dict set clocks [clock_port $inst] 1
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[dict size $clocks] > 1} {
    lappend chain_faults "chain $chain mixes [dict keys $clocks]"
  }
  if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "check: chain $chain has $length flip-flops on [dict keys $clocks]"
}
expect {$chain_count == $spec_chains} "$spec_chains scan chains ($chain_count found)"
expect {[llength $chain_faults] == 0} "chains are whole, single-clock and end off synchronizers [lrange $chain_faults 0 3]"
expect {[dict size $chained] == [dict size $scan_flops]} \
  "every scan flip-flop is on a chain ([dict size $chained] of [dict size $scan_flops])"

# scan_en reaches every SE pin through a buffer tree
set scan_enable_net [[$block findBTerm scan_en] getNet]
set widest 0
set enables 0
foreach sink [sinks_through_buffers $scan_enable_net] {
  if {[lindex $sink 0] eq "pin" && [lindex $sink 2] eq "SE"} {
    incr enables
  }
}
foreach net [$block getNets] {
  set scan_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      incr scan_loads
    }
  }
  set widest [expr {max($widest, $scan_loads)}]
}
expect {$enables >= [dict size $scan_flops]} "scan_en reaches the SE pin of every scan flip-flop ($enables)"
expect {$widest <= $scan_enable_fanout} "no scan_en net drives over $scan_enable_fanout SE pins ($widest)"

# Verdict
if {[llength $failures]} {
  puts "check: FAIL, [llength $failures] of $checks checks failed on $def_file"
  exit 1
}
puts "check: PASS, $checks checks on $def_file"
