# Scan chains

# Return the clock port that drives a flip-flop, through buffers and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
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
    set next ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[string match ICG* [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Order a group of flip-flops east along its lower half and back west along its upper half
proc serpentine {group} {
  set by_y [lsort -integer -index 2 $group]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $outward $inward] {lindex $entry 0}]
}

# Return the nets that carry a domain reset from its sources, through buffers and inverters
proc reset_nets {block sources} {
  set pending {}
  foreach bterm [$block getBTerms] {
    foreach source $sources {
      if {[string match $source [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach source $sources {
      if {[string match $source [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      }
    }
  }
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp $::repeater_cells [[$cell getMaster] getName]]} continue
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Tell whether the gate before a flip-flop's D pin reads a domain reset
proc takes_reset {inst resets} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || [$data getFirstOutput] eq "NULL"} {
    return 0
  }
  foreach iterm [[[$data getFirstOutput] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $resets [[$iterm getNet] getName]]} {
      return 1
    }
  }
  return 0
}

# Return the index of the last flip-flop of a chain that can end it, or -1
proc last_end_candidate {chain first_stage resets} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {[takes_reset $inst $resets] && ![string match $first_stage [$inst getName]]} {
      return $index
    }
  }
  return -1
}

# Move one flip-flop of a chain to its end
proc move_to_end {chain index} {
  return [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] [list [lindex $chain $index]]]
}

# Free an output port from the tie and buffers that held it constant
proc release_constant {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set unused [list $net]
  while {[llength $unused]} {
    set unused [lassign $unused net]
    if {[$net getBTermCount] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      set master_name [[$cell getMaster] getName]
      if {![string match TIE* $master_name] && ![string match BUF* $master_name]} continue
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend unused [$iterm getNet]
        }
      }
      odb::dbInst_destroy $cell
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Sort the scan flip-flops by clock
set sample_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch [clock_source $inst] {
    sclk {lappend sample_flops $entry}
    hclk {lappend fabric_flops $entry}
    default {error "scan: no clock port found for [$inst getName]"}
  }
}
puts "scan: [llength $sample_flops] flip-flops on sclk, [llength $fabric_flops] on hclk"

# Cut the sclk flip-flops into strips of equal count from south to north
set chains {}
set sorted [lsort -integer -index 2 $sample_flops]
set total [llength $sorted]
for {set chain 0} {$chain < $sample_chain_count} {incr chain} {
  set first [expr {$chain * $total / $sample_chain_count}]
  set last [expr {($chain + 1) * $total / $sample_chain_count - 1}]
  lappend chains [serpentine [lrange $sorted $first $last]]
}
lappend chains [serpentine $fabric_flops]

# End every chain on a flip-flop that the domain reset clears and that is no synchronizer's first
# stage, so that scan_out is known after reset and a first stage feeds only its second stage. A
# chain whose strip holds none takes the nearest one from another chain of its clock.
set resets [reset_nets $block $reset_sources]
set short {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set index [last_end_candidate $order $synchronizer_first_stage $resets]
  if {$index >= 0} {
    lset chains $chain [move_to_end $order $index]
  } else {
    lappend short $chain
  }
}
foreach chain $short {
  set order [lindex $chains $chain]
  if {![llength $order]} continue
  lassign [[lindex $order end] getLocation] end_x end_y
  set best {}
  for {set other 0} {$other < $sample_chain_count && $chain < $sample_chain_count} {incr other} {
    set candidates [lrange [lindex $chains $other] 0 end-1]
    for {set index 0} {$index < [llength $candidates]} {incr index} {
      set inst [lindex $candidates $index]
      if {![takes_reset $inst $resets] || [string match $synchronizer_first_stage [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $other $index]
      }
    }
  }
  if {[llength $best]} {
    lassign $best distance other index
    lappend order [lindex $chains $other $index]
    lset chains $other [lreplace [lindex $chains $other] $index $index]
    lset chains $chain $order
  } else {
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      if {![string match $synchronizer_first_stage [[lindex $order $index] getName]]} break
    }
    lset chains $chain [move_to_end $order $index]
  }
}

# Join each chain from scan_in through SI and QN to scan_out
set chain 0
foreach order $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  release_constant $output
  $output connect $previous
  puts "scan: chain $chain has [llength $order] flip-flops"
  incr chain
}
