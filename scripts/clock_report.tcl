# Clock insertion and skew

set insertion_low 250.0
set insertion_high 350.0
set skew_limit 80.0
set clocks {sclk hclk}

# Read the layout at the slow corner
set platform $env(PLATFORM_DIR)
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
puts "clock_report: reading $env(CLOCK_DEF)"
read_def $env(CLOCK_DEF)
set ::clock_tree_built 1
set func_sdc [expr {[info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc $func_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Take parasitics from a given SPEF, from the routed wires or from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    set routed 1
    break
  }
}
if {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
  puts "clock_report: parasitics from $env(CLOCK_SPEF)"
  read_spef $env(CLOCK_SPEF)
} elseif {$routed} {
  puts "clock_report: extracting the routed wires"

  # Give the cuts the platform's resistance in ohms, which the technology LEF leaves out
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $env(CLOCK_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  puts "clock_report: estimating wires from the placement, clock wires on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Collect the clock pins of every register and SRAM. Spare flip-flops, whose clock pin is tied low
# until a metal fix uses them, are left out only where CLOCK_SPARES names them and the pin is tied.
set spare_patterns [expr {[info exists env(CLOCK_SPARES)] ? $env(CLOCK_SPARES) : {}}]
set sinks {}
set seen {}
set spares 0
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set spare 0
  foreach pattern $spare_patterns {
    if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} {
      set spare 1
    }
  }
  if {$spare} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match TIELO* [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]} {
      puts "clock_report: FAIL spare $name is not tied low"
      incr spares -1000000
    }
    incr spares
    continue
  }
  lappend sinks $pin
}
puts "clock_report: [llength $sinks] register and SRAM clock pins"
if {$spares < 0} {
  puts "clock_report: FAIL a spare flip-flop has a clock"
  exit 1
}
if {$spares > 0} {
  puts "clock_report: $spares spare flip-flops with the clock pin tied low are left out"
}
set watch_patterns [expr {[info exists env(CLOCK_WATCH)] ? $env(CLOCK_WATCH) : {}}]

# Measure the rising edge at each pin, early and late, and take the midpoint as its insertion
set faults 0
set reached {}
set report [open $env(CLOCK_REPORT) w]
foreach clock $clocks {
  set pins 0
  set sum 0.0
  set early_min 1e9
  set late_max -1e9
  set middle_min 1e9
  set middle_max -1e9
  set sram_min 1e9
  set sram_max -1e9
  foreach pin $sinks {
    with_output_to_variable result [list report_arrival -digits 3 $pin]
    if {[string first "($clock ^) r " $result] < 0} continue
    if {![regexp "\\($clock \\^\\) r (-?\[0-9\]+\\.\[0-9\]+):(-?\[0-9\]+\\.\[0-9\]+)" $result -> early late]} {
      puts "clock_report: FAIL no rising $clock arrival could be read at [get_full_name $pin]"
      incr faults
      continue
    }
    dict set reached [get_full_name $pin] 1
    set middle [expr {($early + $late) / 2.0}]
    foreach pattern $watch_patterns {
      if {[string match $pattern [get_full_name $pin]]} {
        set line [format "%s insertion %.1f ps at %s" $clock $middle [get_full_name $pin]]
        puts "clock_report: $line"
        puts $report $line
      }
    }
    incr pins
    set sum [expr {$sum + $middle}]
    set early_min [expr {min($early_min, $early)}]
    set late_max [expr {max($late_max, $late)}]
    if {$middle < $middle_min} {
      set middle_min $middle
      set first_pin [get_full_name $pin]
    }
    if {$middle > $middle_max} {
      set middle_max $middle
      set last_pin [get_full_name $pin]
    }
    if {[string match *fakeregfile* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      set sram_min [expr {min($sram_min, $middle)}]
      set sram_max [expr {max($sram_max, $middle)}]
    }
  }
  if {$pins == 0} {
    puts "clock_report: FAIL $clock reaches no register"
    incr faults
    continue
  }
  set mean [expr {$sum / $pins}]
  set skew [expr {$middle_max - $middle_min}]
  set lines [list \
    [format "%s pins %d" $clock $pins] \
    [format "%s insertion min %.1f ps (%s)" $clock $middle_min $first_pin] \
    [format "%s insertion mean %.1f ps" $clock $mean] \
    [format "%s insertion max %.1f ps (%s)" $clock $middle_max $last_pin] \
    [format "%s skew %.1f ps" $clock $skew] \
    [format "%s with derates early %.1f ps late %.1f ps" $clock $early_min $late_max]]
  if {$sram_max > 0} {
    lappend lines [format "%s SRAM pins %.1f to %.1f ps" $clock $sram_min $sram_max]
  }
  foreach line $lines {
    puts "clock_report: $line"
    puts $report $line
  }
  if {$middle_min < $insertion_low || $middle_max > $insertion_high} {
    puts [format "clock_report: FAIL %s insertion %.1f to %.1f ps lies outside %.0f to %.0f ps" \
      $clock $middle_min $middle_max $insertion_low $insertion_high]
    incr faults
  }
  if {$skew > $skew_limit} {
    puts [format "clock_report: FAIL %s skew %.1f ps is over %.0f ps" $clock $skew $skew_limit]
    incr faults
  }
}
# Give each leaf net's sinks and load
set leaves [dict create]
set register_leaves [dict create]
set watched_leaves [dict create]
foreach pin $sinks {
  set name [get_full_name [get_nets -of_objects $pin]]
  dict incr leaves $name
  if {![string match *fakeregfile* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
    dict set register_leaves $name 1
  }
  foreach pattern $watch_patterns {
    if {[string match $pattern [get_full_name $pin]]} {
      dict set watched_leaves $name 1
    }
  }
}

# Hold the leaves that reach registers to the cap where one is given. The sink count holds for the
# leaves that a buffer of the tree drives, whose clusters it bounds, and the load for every leaf,
# clock gate outputs included. A leaf of SRAM clock pins alone is left out, because each SRAM has a
# leaf buffer of its own sized for its two 25 fF pins.
set leaf_sink_limit [expr {[info exists env(CLOCK_LEAF_SINKS)] ? $env(CLOCK_LEAF_SINKS) : ""}]
set leaf_load_limit [expr {[info exists env(CLOCK_LEAF_LOAD)] ? $env(CLOCK_LEAF_LOAD) : ""}]
set capped [expr {$leaf_sink_limit ne "" || $leaf_load_limit ne ""}]
set gate_leaves [expr {[info exists env(CLOCK_GATE_LEAVES)] && $env(CLOCK_GATE_LEAVES) eq "1"}]
if {($leaf_sink_limit ne "" && (![string is integer -strict $leaf_sink_limit] || $leaf_sink_limit <= 0)) ||
    ($leaf_load_limit ne "" && (![string is double -strict $leaf_load_limit] || $leaf_load_limit <= 0))} {
  puts "clock_report: FAIL leaf cap of '$leaf_sink_limit' sinks and '$leaf_load_limit' fF is not a positive count and load"
  exit 1
}
if {$capped} {
  puts "clock_report: leaf cap [expr {$leaf_sink_limit ne "" ? "$leaf_sink_limit sinks" : "no sink count"}],\
 [expr {$leaf_load_limit ne "" ? "$leaf_load_limit fF of pins and wire" : "no load"}]"
}
set sram_leaves 0
foreach name [lsort [dict keys $leaves]] {
  with_output_to_variable result [list report_net -digits 2 $name]
  if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $result -> pin_low pin_high] ||
      ![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $result -> wire_low wire_high]} {
    puts "clock_report: FAIL no load could be read on $name"
    incr faults
    continue
  }
  set pin_cap [expr {$pin_high ne "" ? $pin_high : $pin_low}]
  set wire_cap [expr {$wire_high ne "" ? $wire_high : $wire_low}]
  set sink_count [dict get $leaves $name]
  set line [format "leaf %s sinks %d pins %.2f fF wire %.2f fF" $name $sink_count $pin_cap $wire_cap]
  puts $report $line
  if {[dict exists $watched_leaves $name]} {
    puts "clock_report: $line"
  }
  if {!$capped} continue
  if {![dict exists $register_leaves $name]} {
    incr sram_leaves
    continue
  }
  set load [expr {$pin_cap + $wire_cap}]
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  set tree_leaf [expr {[llength $driver] == 1 &&
    [regexp {^(BUF|INV|CKINV)} [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]}]
  if {$gate_leaves && [llength $driver] == 1 &&
      [string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]} {
    set tree_leaf 1
  }
  if {$tree_leaf && $leaf_sink_limit ne "" && $sink_count > $leaf_sink_limit} {
    puts [format "clock_report: FAIL leaf %s has %d sinks, over the cap of %d" $name $sink_count $leaf_sink_limit]
    incr faults
  }
  if {$leaf_load_limit ne "" && $load > $leaf_load_limit} {
    puts [format "clock_report: FAIL leaf %s carries %.2f fF of pins and wire, over the cap of %.1f fF" \
      $name $load $leaf_load_limit]
    incr faults
  }
  if {![info exists heaviest] || $load > [lindex $heaviest 1]} {
    set heaviest [list $name $load $sink_count]
  }
  if {$tree_leaf && (![info exists most_sinks] || $sink_count > [lindex $most_sinks 1])} {
    set most_sinks [list $name $sink_count]
  }
}
puts "clock_report: [dict size $leaves] leaf nets, their sinks and loads in $env(CLOCK_REPORT)"
if {$capped} {
  if {![info exists heaviest] || ![info exists most_sinks]} {
    puts "clock_report: FAIL no register leaf of the trees could be held to the cap"
    incr faults
  } else {
    set leaf_kind [expr {$gate_leaves ? "tree or gate leaf" : "tree leaf"}]
    set line [format "heaviest leaf %s %.2f fF with %d sinks, most sinks on a %s %d on %s, %d SRAM leaves not capped" \
      {*}$heaviest $leaf_kind {*}[lreverse $most_sinks] $sram_leaves]
    puts "clock_report: $line"
    puts $report $line
  }
}
close $report

# Every register and SRAM clock pin must see a rising edge of one of the clocks
set unreached [expr {[llength $sinks] - [dict size $reached]}]
if {$unreached > 0} {
  puts "clock_report: FAIL $unreached of [llength $sinks] clock pins see no rising clock edge"
  incr faults
}

if {$faults} {
  puts "clock_report: $faults faults"
  exit 1
}
puts "clock_report: both clocks within limits"
