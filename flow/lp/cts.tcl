# Clock trees of the low-power mask set

source flow/lp/settings.tcl
source lp/sram_clock_aims.tcl

# Read the slow and fast views
define_corners slow fast
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $env(PLACE_DB)
source flow/timing_setup.tcl
set block [ord::get_db_block]

# Route the trunks on M5 and M6 and estimate clock wires on M5
set tree_layers M5-M6
set_routing_layers -signal $signal_layers -clock $tree_layers
set_wire_rc -clock -layer M5

# Take the clock pins of the SRAM clock gates off sclk. The tree builder would put the gates and
# the SRAMs behind them on a tree of their own, so each gate joins the register tree once it stands,
# one gate delay earlier than its SRAM pin's aim.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $sram_gate_pattern [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  lappend sram_gates $inst
  $iterm disconnect
}
if {[llength $sram_gates] != 18} {
  error "cts: [llength $sram_gates] SRAM clock gates found, not 18"
}
puts "cts: [llength $sram_gates] SRAM clock gates set aside"

# Build both trees from LVT clock buffers
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set tree_skew 40.0
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_skew $tree_skew \
  -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter \
  -apply_ndr none -no_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $env(STAGE_DIR)/cts.rpt

# Split each net that a clock gate drives straight to its registers, once it holds more sinks than
# a leaf may. The tree builder leaves such nets whole (three gates of u_tv_mult drove 30 flip-flops
# each), so each gets LVT buffers at the centres of groups of at most leaf_cluster_size sinks.
set gate_buffer BUFx4f_ASAP7_75t_L
set gates_split 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $sinks] <= $leaf_sink_limit} continue
  set groups [expr {int(ceil(double([llength $sinks]) / $leaf_cluster_size))}]
  set group_size [expr {int(ceil(double([llength $sinks]) / $groups))}]
  set sinks [lsort -integer -index 0 $sinks]
  set gate_name [string map {\\ "" [ "" ] "" . _} [$inst getName]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins [lmap member $members {lindex $member 2}]] \
      -location $location -buffer_name ${gate_name}_leaf -net_name clknet_leaf_${gate_name}
  }
  incr gates_split
  puts "cts: [$inst getName] drove [llength $sinks] sinks, now $groups leaves"
}
puts "cts: $gates_split clock gate nets split into leaves of at most $leaf_cluster_size sinks"

# Return the mean insertion of a clock at the slow corner, midway between early and late
proc mean_insertion {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Delay each tree at its root until its mean insertion reaches the middle of the window.
# The buffers stand in a row beside the clock pin. The aim lies 5 ps above the middle, because
# the routed tree came out 10 ps faster than this estimate.
set insertion_target 305.0
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_step 2.0
foreach clock {sclk hclk} {
  set bterm [$block findBTerm $clock]
  set box [$bterm getBBox]
  set pin_x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inward [expr {$pin_x < 1.0 ? 1.0 : -1.0}]
  set insertion [mean_insertion $clock]
  set added 0
  while {$insertion < $insertion_target - 8.0 && $added < 16} {
    incr added
    set x [expr {$pin_x + $inward * ($core_margin + $added * $delay_step)}]
    insert_buffer -net [$bterm getNet] -buffer_cell $delay_buffer -location [list $x $pin_y] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    set insertion [mean_insertion $clock]
  }
  puts [format "cts: %s mean insertion %.1f ps after %d delay buffers" $clock $insertion $added]
}

# Return the nets of a clock tree ahead of every clock gate, from the clock pin through buffers
proc free_tree_nets {block clock} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Return the insertion at a clock pin at the slow corner, midway between early and late
proc pin_insertion {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return 0.0
}

# Feed each SRAM clock gate from the net of the sclk tree ahead of the clock gates, within reach of
# the gate, whose arrival plus one loaded gate comes nearest the arrival that the gate's SRAM pin had
# in release 1.1 (lp/sram_clock_aims.tcl), and size the gate to bring the pin nearest that arrival
# with its slew under the limit at SS, which bounds the slew at TT. The nearest feeds by that score
# are each tried with every size. A net takes the gates of one bank at most, and a second and third
# pass fit each gate again, because every gate that a pass hangs on a net slows the gates before it.
set loaded_gate_delay 75.0
set feed_trials 4
set feeds {}
foreach net [free_tree_nets $block sclk] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  lappend feeds [list $net $x $y [pin_insertion [get_pins [[$driver getInst] getName]/Y]]]
}
set gate_fits [dict create]
foreach gate $sram_gates {
  set out_net [[$gate findITerm GCLK] getNet]
  set sram_pin {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set aim_key [string map {\\ ""} $sram_pin]
  if {$sram_pin eq "" || ![dict exists $sram_clock_aims $aim_key]} {
    error "cts: [$gate getName] drives no SRAM clock pin with an aim"
  }
  regexp {gen_bank\\?\[(\d+)\\?\]} [$gate getName] -> bank
  dict set gate_fits [$gate getName] [list $sram_pin $aim_key $bank]
}
set feed_banks [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  foreach gate $sram_gates {
    lassign [dict get $gate_fits [$gate getName]] sram_pin aim_key bank
    set gate_pin [$gate findITerm CLK]
    if {[$gate_pin getNet] ne "NULL"} {
      set old_net [[$gate_pin getNet] getName]
      dict set feed_banks $old_net [lsearch -all -inline -not -exact [dict get $feed_banks $old_net] $bank]
      $gate_pin disconnect
    }
    set aim [expr {[dict get $sram_clock_aims $aim_key] + $sram_gate_aim_offset}]
    lassign [$gate getLocation] gate_x gate_y
    set ranked {}
    foreach feed $feeds {
      lassign $feed net x y arrival
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
      if {$distance > $sram_gate_reach} continue
      if {[dict exists $feed_banks [$net getName]] &&
          [llength [lsearch -all -inline -not -exact [dict get $feed_banks [$net getName]] $bank]] > 0} continue
      lappend ranked [list $net [expr {abs($arrival + $loaded_gate_delay - $aim) + 0.5 * $distance}]]
    }
    if {![llength $ranked]} {
      error "cts: no free tree net within $sram_gate_reach um of [$gate getName]"
    }
    set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$feed_trials - 1}]]
    set sta_pin [get_pins $sram_pin]
    set fit {}
    foreach candidate $ranked {
      set net [lindex $candidate 0]
      $gate_pin connect $net
      foreach size $sram_gate_sizes {
        $gate swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set gap [expr {abs([pin_insertion $sta_pin] - $aim)}]
        set slew [get_property $sta_pin slew_max_rise]
        if {$slew >= $sram_gate_slew_limit} continue
        if {![llength $fit] || $gap < [lindex $fit 2]} {
          set fit [list $net $size $gap $slew]
        }
      }
      $gate_pin disconnect
    }
    if {![llength $fit]} {
      error "cts: no feed and size of [$gate getName] keeps the slew at $sram_pin under $sram_gate_slew_limit ps"
    }
    lassign $fit net size gap slew
    $gate_pin connect $net
    $gate swapMaster [[ord::get_db] findMaster $size]
    dict lappend feed_banks [$net getName] $bank
    puts [format "cts: pass %d, %s a %s from %s, %.1f ps from the aim of %.1f ps at %s, slew %.1f ps" \
      $pass [$gate getName] $size [$net getName] $gap $aim $aim_key $slew]
  }
}

# Keep the gates from repair, and report each SRAM clock pin against its aim once every gate hangs
# on its feed
estimate_parasitics -placement
foreach gate $sram_gates {
  $gate setDoNotTouch 1
  lassign [dict get $gate_fits [$gate getName]] sram_pin aim_key bank
  set aim [expr {[dict get $sram_clock_aims $aim_key] + $sram_gate_aim_offset}]
  puts [format "cts: %s at %.1f ps, aim %.1f ps" $aim_key [pin_insertion [get_pins $sram_pin]] $aim]
}

# Legalize the new buffers
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {sclk hclk} {
  puts [format "cts: %s mean insertion %.1f ps with the SRAM gates" $clock [mean_insertion $clock]]
}

# Time the ports against the tree. The SDC takes its port budgets from the mean arrival at the
# registers once the tree stands, so it is read again.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
puts [format "cts: worst slack before repair: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps" \
  [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# Repair setup on LVT, and free SLVT only if LVT leaves a miss
set setup_margin 5.0
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -max] < 0.0} {
  puts "cts: LVT leaves setup at [format %.1f [worst_slack -max]] ps, SLVT is freed"
  unset_dont_use *_ASAP7_75t_SL
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners with 6 ps of margin, because hold inside a block can read a few
# ps worse when the column is timed flat. The SRAM inputs get 15 ps more than the registers,
# because the SRAM's view is typical only.
set hold_margin 6.0
set sram_hold_margin 15.0
set_clock_uncertainty -hold [expr {8.0 + $sram_hold_margin}] [get_pins -hierarchical */rclk]
set_clock_uncertainty -hold [expr {8.0 + $sram_hold_margin}] [get_pins -hierarchical */wclk]

# Free the kit's delay cells for hold alone. One gives about 30 ps at the fast corner, three
# times a small buffer, so fewer cells crowd the SRAM pins.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement
estimate_parasitics -placement

# Save the stage
write_db $env(STAGE_DIR)/cts.odb
write_def $env(STAGE_DIR)/rsmp.def
source flow/report_stage.tcl
report_stage cts $env(STAGE_DIR)/reports

# Sinks on each leaf of the trees and on each clock gate's net: the most loaded against the cap
set leaf_worst {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
  if {!$gated && ([$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]])} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        incr sinks
      }
    }
  }
  if {![llength $leaf_worst] || $sinks > [lindex $leaf_worst 1]} {
    set leaf_worst [list [$net getName] $sinks]
  }
}
puts "cts: most loaded leaf [lindex $leaf_worst 0] with [lindex $leaf_worst 1] sinks (cap $leaf_sink_limit)"
if {[lindex $leaf_worst 1] > $leaf_sink_limit} {
  error "cts: leaf [lindex $leaf_worst 0] has [lindex $leaf_worst 1] sinks, over the cap of $leaf_sink_limit"
}
