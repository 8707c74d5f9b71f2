# Functional ECO of the routed layout

source flow/settings.tcl

# Read the slow and fast views and the routed database of the base
define_corners slow fast
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $env(ECO_BASE_DB)
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock M5-M6
set_wire_rc -clock -layer M5
set hold_margin 6.0

# Note the base cells and their placement status
set base_insts {}
set base_status [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    lappend base_insts [$inst getName]
    dict set base_status [$inst getName] [$inst getPlacementStatus]
  }
}
puts "eco: the base holds [llength $base_insts] cells besides fill"

# Take out the fill, noting each cell so that what stays free can be filled as before
set base_fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lappend base_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Apply the patch that scripts/eco_patch.py wrote
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}
proc eco_make_inst {name master} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  odb::dbInst_create $::block $master_object $name
}
proc eco_make_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_connect {inst pin net} {
  set iterm [[eco_find_inst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net]
}
proc eco_reconnect {inst pin net} {
  eco_connect $inst $pin $net
}
proc eco_tie {inst pin value} {
  error "eco: $inst/$pin is tied to $value, which the patch does not expect"
}
proc eco_remove_inst {name} {
  odb::dbInst_destroy [eco_find_inst $name]
}
source $env(ECO_PATCH_TCL)
puts "eco: added [llength $eco_new_insts] cells, [llength $eco_new_flops] of them flip-flops, removed [llength $eco_removed_insts], reconnected [llength $eco_reconnected] pins"

# Drop the nets that the removed cells leave without pins
set dropped_nets 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
puts "eco: dropped $dropped_nets nets left without pins"

# Return the mean place of the placed cells on a cell's nets
proc connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Start each new cell at the centre of what it connects to, the inner cells of a cone last
set unplaced {}
foreach name $eco_new_insts {
  lappend unplaced [eco_find_inst $name]
}
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  set found {}
  foreach inst $unplaced {
    set centre [connected_centre $inst]
    if {$centre eq {}} {
      lappend waiting $inst
    } else {
      lappend found [list $inst $centre]
    }
  }
  foreach entry $found {
    lassign $entry inst centre
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}

# Clock each new flip-flop from the leaf net of the nearest base flip-flop that sclk reaches ungated
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set ungated {}
foreach name $eco_ungated_peers {
  lappend ungated [eco_find_inst $name]
}
set clock_nets {}
foreach name $eco_new_flops {
  set flop [eco_find_inst $name]
  set nearest ""
  set best 1e12
  foreach peer $ungated {
    set gap [distance $flop $peer]
    if {$gap < $best} {
      set best $gap
      set nearest $peer
    }
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  lappend clock_nets [$clock_net getName]
  puts "eco: $name clocked by [$clock_net getName], beside [$nearest getName]"
}

# Read the scan chains of the base, in shift order
set chains {}
set channel [open $env(ECO_BASE_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split [string trim $line] " "]
  lassign $fields index scan_in clock length
  dict set chains $index [dict create clock $clock flops [lrange $fields 4 end-1]]
}
close $channel

# Stitch each new flip-flop into the shortest sample chain, after the chain member nearest to it
set scan_nets {}
foreach name $eco_new_flops {
  set flop [eco_find_inst $name]
  set shortest ""
  dict for {index chain} $chains {
    if {[dict get $chain clock] ne "sclk"} {
      continue
    }
    if {$shortest eq "" || [llength [dict get $chain flops]] < [llength [dict get $chains $shortest flops]]} {
      set shortest $index
    }
  }
  set members [dict get $chains $shortest flops]
  set best 1e12
  set position -1
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set gap [distance $flop [eco_find_inst [lindex $members $i]]]
    if {$gap < $best} {
      set best $gap
      set position $i
    }
  }
  set next [eco_find_inst [lindex $members [expr {$position + 1}]]]
  set next_si [$next findITerm SI]
  set link [$next_si getNet]
  set enable [[$next findITerm SE] getNet]
  set output [[$flop findITerm QN] getNet]
  $next_si disconnect
  $next_si connect $output
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect $enable
  lappend scan_nets [$link getName] [$output getName] [$enable getName]
  dict set chains $shortest flops [linsert $members [expr {$position + 1}] $name]
}
dict for {index chain} $chains {
  puts "scan: chain $index has [llength [dict get $chain flops]] flip-flops"
}

# Leave spare cells beside the register block, the slot table and the output stage
set spare_mix {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L OA22x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L
  BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}
set spare_insts {}
set spare_nets {}
foreach {cluster pattern} {regs u_regs.* slots u_slot_table.* output u_output.*} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $centre_x $centre_y
  $tie setPlacementStatus PLACED
  lappend spare_insts [$tie getName]
  lappend spare_nets [$tie_net getName]
  set number 0
  foreach master $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$number]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$centre_x + 1000 * ($number % 4)}] [expr {$centre_y + 540 * ($number / 4)}]
    $inst setPlacementStatus PLACED
    if {![string match DFF* $master]} {
      $inst setDoNotTouch 1
    }
    lappend spare_insts [$inst getName]
    incr number
  }
  puts "eco: spare cluster $cluster at [format {%.1f %.1f} [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]] um"
}
global_connect

# Legalize the new cells with every base cell fixed in place
proc hold_base {hold} {
  dict for {name status} $::base_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [expr {$hold ? "FIRM" : $status}]
    }
  }
}
hold_base 1
detailed_placement
hold_base 0
check_placement

# Route the touched nets again
set touched [lsort -unique [concat $eco_touched_nets $clock_nets $scan_nets $spare_nets]]
foreach name $eco_new_insts {
  foreach iterm [[eco_find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $touched] nets touched, $rerouted of them lose their wires"
global_route -end_incremental -congestion_report_file $env(STAGE_DIR)/congestion.rpt

# Repair setup and hold on the new logic, with the base cells and nets left alone
estimate_parasitics -global_routing
puts [format "eco: worst slack at global route: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps" \
  [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
set setup_worst [worst_slack -max]
set hold_worst [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
if {$setup_worst < 0.0 || $hold_worst < $hold_margin} {
  set held {}
  foreach name $base_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend held $name
    }
  }
  foreach name $held {
    [$block findInst $name] setDoNotTouch 1
  }
  # Free the data nets of every sink on a clock leaf that gained a flip-flop, whose clock now
  # arrives a little later, so that hold can be repaired on them too
  set touched_set [dict create]
  foreach name $touched {
    dict set touched_set $name 1
  }
  set sink_nets 0
  foreach name [lsort -unique $clock_nets] {
    foreach iterm [[eco_find_net $name] getITerms] {
      set sink [$iterm getInst]
      foreach pin {D SI} {
        set data [$sink findITerm $pin]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
          dict set touched_set [[$data getNet] getName] 1
          incr sink_nets
        }
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_set [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco: repair may change [dict size $touched_set] nets and the new cells, and holds [llength $held] cells and [llength $held_nets] nets"
  set before [llength [$block getInsts]]
  hold_base 1
  global_route -start_incremental
  if {$setup_worst < 0.0} {
    repair_timing -setup -setup_margin 2.0
  }
  if {$hold_worst < $hold_margin} {
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
  }
  detailed_placement
  hold_base 0
  foreach name $held {
    [$block findInst $name] setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  global_route -end_incremental -congestion_report_file $env(STAGE_DIR)/congestion_repair.rpt
  estimate_parasitics -global_routing
  puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"
  puts [format "eco: worst slack after repair: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
write_db $env(STAGE_DIR)/global_route.odb

# Route in detail
detailed_route -output_drc $env(STAGE_DIR)/route_drc.rpt -verbose 1

# Fill the rows, keeping each base fill cell whose sites are still free
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $base_fill {
  lassign $entry name master x y orient
  set master_object [$db findMaster $master]
  set x_max [expr {$x + [$master_object getWidth]}]
  set free 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span low high
      if {$low < $x_max && $high > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: [llength $base_fill] base fill cells, $restored of them kept"
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement
global_connect

# Check antennas and the router's rules
set antenna_count [check_antennas -report_file $env(STAGE_DIR)/antenna.rpt]
set drc_count 0
if {[file exists $env(STAGE_DIR)/route_drc.rpt]} {
  set channel [open $env(STAGE_DIR)/route_drc.rpt]
  set drc_count [llength [regexp -all -inline {violation type} [read $channel]]]
  close $channel
}
puts "eco: $drc_count router violations, $antenna_count antenna violations"

# Save the stage
write_db $env(STAGE_DIR)/eco.odb
write_def $env(STAGE_DIR)/rsmp.def

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(STAGE_DIR)/rsmp.spef
read_spef $env(STAGE_DIR)/rsmp.spef
source flow/report_stage.tcl
report_stage eco $env(STAGE_DIR)/reports [list "router violations" $drc_count "antenna violations" $antenna_count]
