# Clock moves: candidate leaves

source flow/settings.tcl
read_db $env(METAL_BASE_DB)
set block [ord::get_db_block]

# Each leaf takes at most this many moved sinks, so that no leaf's load grows by more than about a
# tenth and the pile-up on one leaf does not move to another
set sinks_per_leaf 2
set crowded_leaf clknet_leaf_76_sclk
set moved_patterns {u_regs.sat_status* u_output.dout_saturated*}

# List the flip-flops of release 1.1 on the crowded leaf
set movers {}
foreach iterm [[$block findNet $crowded_leaf] getITerms] {
  set inst [$iterm getInst]
  foreach pattern $moved_patterns {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend movers $inst
      break
    }
  }
}

# List the ungated sample leaves with their drivers
set leaves {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_leaf_*_sclk $name] || $name eq $crowded_leaf} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $name [$iterm getInst]]
    }
  }
}
puts "clock_candidates: [llength $movers] flip-flops of release 1.1 on $crowded_leaf, [llength $leaves] other ungated sclk leaves"

# Give each flip-flop the leaf whose driver stands nearest, farthest flip-flops first
proc gap {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach iterm [[$block findNet $crowded_leaf] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
set ordered {}
foreach inst $movers {
  lappend ordered [list [gap $inst $driver] $inst]
}
set taken [dict create]
set channel [open $env(CANDIDATES) w]
puts $channel "# Candidate clock moves of the trial, written by flow/clock_candidates.tcl; generated, do not edit"
foreach entry [lsort -integer -decreasing -index 0 $ordered] {
  lassign $entry own_gap inst
  set best ""
  set best_gap 1e12
  foreach leaf $leaves {
    lassign $leaf name leaf_driver
    if {[dict exists $taken $name] && [dict get $taken $name] >= $sinks_per_leaf} {
      continue
    }
    set leaf_gap [gap $inst $leaf_driver]
    if {$leaf_gap < $best_gap} {
      set best_gap $leaf_gap
      set best $name
    }
  }
  if {$best eq "" || $best_gap >= $own_gap} {
    puts "clock_candidates: [$inst getName] stays, no free leaf nearer than its own driver ([expr {$own_gap / 1000.0}] um)"
    continue
  }
  dict incr taken $best
  puts $channel "connect [string map {\\ {}} [$inst getName]] CLK $best"
  puts [format "clock_candidates: %s to %s, driver %.1f um away against %.1f" [$inst getName] $best \
    [expr {$best_gap / 1000.0}] [expr {$own_gap / 1000.0}]]
}
close $channel
puts "clock_candidates: [dict size $taken] leaves take moved sinks"
