# Scan chain view

source flow/settings.tcl
set def_file $env(SCAN_DEF)
set view_file $env(SCAN_CHAINS)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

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
      if {[regexp $::repeater_cells [[$inst getMaster] getName]]} {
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

# Name an instance as the netlist does, without the DEF escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Collect the scan flip-flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
puts "scan chains: [dict size $scan_flops] scan flip-flops and $chain_count scan inputs in $def_file"

# Trace each chain from scan_in through SI and QN to scan_out
set faults {}
set chained {}
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input "scan_in\[$chain\]"
  set output "scan_out\[$chain\]"
  set net [[$block findBTerm $input] getNet]
  set order {}
  set clocks {}
  set whole 0
  while {1} {
    if {$net eq "NULL"} {
      lappend faults "chain $chain is open after [llength $order] flip-flops, no net"
      break
    }
    set ports {}
    set scan_inputs {}
    foreach sink [sinks_through_buffers $net] {
      if {[lindex $sink 0] eq "port"} {
        if {[string match scan_out* [lindex $sink 1]]} {
          lappend ports [lindex $sink 1]
        }
      } elseif {[lindex $sink 2] eq "SI"} {
        lappend scan_inputs [lindex $sink 1]
      }
    }
    if {[llength $scan_inputs] + [llength $ports] > 1} {
      set branches [concat [lmap inst $scan_inputs {plain_name $inst}] $ports]
      lappend faults "chain $chain forks after [llength $order] flip-flops into [join [lrange $branches 0 3] {, }]"
      break
    }
    if {[llength $ports] == 1} {
      if {[lindex $ports 0] eq $output} {
        set whole 1
      } else {
        lappend faults "chain $chain ends on [lindex $ports 0] instead of $output"
      }
      break
    }
    if {[llength $scan_inputs] == 0} {
      lappend faults "chain $chain is open after [llength $order] flip-flops, short of $output"
      break
    }
    set inst [lindex $scan_inputs 0]
    if {[dict exists $chained [$inst getName]]} {
      lappend faults "[plain_name $inst] is reached twice, from chain [dict get $chained [$inst getName]] and chain $chain"
      break
    }
    dict set chained [$inst getName] $chain
    set clock [clock_port $inst]
    if {$clock eq ""} {
      lappend faults "no clock port found for [plain_name $inst] on chain $chain"
    }
    dict lappend clocks $clock [plain_name $inst]
    lappend order [plain_name $inst]
    set net [[$inst findITerm QN] getNet]
  }
  if {[dict size $clocks] > 1} {
    set mix [lmap {clock names} $clocks {format "%s (%d, first %s)" $clock [llength $names] [lindex $names 0]}]
    lappend faults "chain $chain mixes clocks [join $mix {, }]"
  }
  if {[llength $order] == 0} {
    lappend faults "chain $chain holds no flip-flop"
  }
  puts "scan chains: chain $chain has [llength $order] flip-flops on [dict keys $clocks][expr {$whole ? {} : {, broken}}]"
  lappend lines [concat $chain $input [lindex [dict keys $clocks] 0] [llength $order] $order $output]
}

# Name every scan flip-flop that no chain reached
set unchained {}
dict for {name inst} $scan_flops {
  if {![dict exists $chained $name]} {
    lappend unchained [plain_name $inst]
  }
}
if {[llength $unchained]} {
  lappend faults "[llength $unchained] scan flip-flops are on no chain, first [join [lrange $unchained 0 2] {, }]"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "scan chains: FAIL $fault"
  }
  puts "scan chains: FAIL, [llength $faults] [expr {[llength $faults] == 1 ? {fault} : {faults}}] in $def_file, no view written"
  file delete $view_file
  exit 1
}

# Write the view
set stream [open $view_file w]
puts $stream "# scan chains of [$block getName] from $def_file"
puts $stream "# chain scan_in clock length flip-flop... scan_out, shift order from scan_in to scan_out"
foreach line $lines {
  puts $stream [join $line " "]
}
close $stream
puts "scan chains: wrote $chain_count chains of [dict size $chained] flip-flops to $view_file"
