# Clock gate leaves at TT

set leaf_sink_limit [expr {[info exists env(GATE_LEAF_SINKS)] ? $env(GATE_LEAF_SINKS) : 20}]
if {![string is integer -strict $leaf_sink_limit] || $leaf_sink_limit <= 0} {
  puts "gate_leaves: FAIL sink limit '$leaf_sink_limit' is not a positive count"
  exit 1
}

# Check the inputs
foreach name {GATE_DEF GATE_SPEF GATE_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "gate_leaves: FAIL $name is not set"
    exit 1
  }
}
set func_sdc [expr {[info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "constraints/func.sdc"}]
set typical_libs [string map {_SS_ _TT_} $env(SLOW_LIBS)]
set level [expr {[info exists env(GATE_LEVEL)] ? $env(GATE_LEVEL) : $env(GATE_DEF)}]
file delete -force $env(GATE_REPORT)
foreach file [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS) $typical_libs $env(MACRO_LIBS) \
    $env(GATE_DEF) $env(GATE_SPEF) $func_sdc] {
  if {![file isfile $file]} {
    puts "gate_leaves: FAIL $file is missing"
    exit 1
  }
}

# Read the layout at the typical corner
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $typical_libs $env(MACRO_LIBS)] {
  read_liberty $lib
}
puts "gate_leaves: reading $env(GATE_DEF)"
read_def $env(GATE_DEF)

# Find the clock gates and their output nets
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
puts "gate_leaves: [llength $gates] clock gates"
set gate_nets {}
set gate_outputs {}
foreach gate $gates {
  foreach pin [get_pins -quiet -of_objects $gate -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      puts "gate_leaves: FAIL [get_full_name $pin] drives no net"
      exit 1
    }
    dict set gate_nets [get_full_name $net] [get_full_name $gate]
    dict set gate_outputs [get_full_name $pin] 1
  }
}
if {[dict size $gate_nets] == 0} {
  puts "gate_leaves: FAIL $env(GATE_DEF) has no clock gate net"
  exit 1
}

# Time the clocks through the built trees
read_sdc $func_sdc
set_propagated_clock [all_clocks]
puts "gate_leaves: parasitics from $env(GATE_SPEF)"
read_spef $env(GATE_SPEF)

# Check that every gate net has extracted parasitics. A SPEF of another layout is read with
# warnings only, and its nets would then be timed on pin loads alone.
with_output_to_variable result {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $result "\n"] {
  if {[dict exists $gate_outputs [string trim $line]]} {
    puts "gate_leaves: FAIL [string trim $line] has no parasitics in $env(GATE_SPEF)"
    incr unannotated
  }
}
if {$unannotated} {
  exit 1
}

# Measure each gate net's sinks, load and worst slew
set faults 0
set over 0
set most_sinks 0
set most_net ""
set lines {}
foreach name [lsort -dictionary [dict keys $gate_nets]] {
  set driver [dict get $gate_nets $name]
  set sinks [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
  set sink_count [llength $sinks]
  if {$sink_count == 0} {
    puts "gate_leaves: FAIL gate net $name of $driver has no sink"
    incr faults
    continue
  }
  with_output_to_variable result [list report_net -digits 2 $name]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $result -> load_low load_high]} {
    puts "gate_leaves: FAIL no load could be read on $name"
    incr faults
    continue
  }
  set load [expr {$load_high ne "" ? $load_high : $load_low}]
  set slew -1.0
  foreach pin $sinks {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || $value <= 0.0} {
        puts "gate_leaves: FAIL no $property could be read at [get_full_name $pin]"
        set slew ""
        break
      }
      set slew [expr {max($slew, $value)}]
    }
    if {$slew eq ""} break
  }
  if {$slew eq ""} {
    incr faults
    continue
  }
  if {$sink_count > $most_sinks} {
    set most_sinks $sink_count
    set most_net $name
  }
  if {$sink_count > $leaf_sink_limit} {
    set line [format "gate %s driver %s sinks %d load %.2f fF slew %.1f ps" $name $driver $sink_count $load $slew]
    puts "gate_leaves: $line"
    lappend lines $line
    incr over
  }
}
if {$faults} {
  puts "gate_leaves: FAIL $faults gate nets could not be measured"
  exit 1
}

# Write the listing and its summary
lappend lines [format "%s: %d gate nets, %d over %d sinks, most sinks %d (%s), TT parasitics %s" \
  $level [dict size $gate_nets] $over $leaf_sink_limit $most_sinks $most_net $env(GATE_SPEF)]
puts "gate_leaves: [lindex $lines end]"
set report [open $env(GATE_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts "gate_leaves: listed in $env(GATE_REPORT)"
