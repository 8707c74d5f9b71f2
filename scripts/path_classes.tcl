# Worst setup paths by class

set def_file $env(CLASS_DEF)
set spef_file [expr {[info exists env(CLASS_SPEF)] ? $env(CLASS_SPEF) : ""}]

# Take setup at SS, or hold at the corner that CLASS_CORNER names when CLASS_DELAY is min
set delay [expr {[info exists env(CLASS_DELAY)] ? $env(CLASS_DELAY) : "max"}]
set corner [expr {[info exists env(CLASS_CORNER)] ? $env(CLASS_CORNER) : "SS"}]
if {$delay ni {max min} || $corner ni {SS TT FF}} {
  error "classes: delay '$delay' at corner '$corner' is not max or min at SS, TT or FF"
}
set check [expr {$delay eq "max" ? "setup" : "hold"}]

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${corner}_] $env(SLOW_LIBS)] $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $def_file

# Time the layout as placed, or with the sign-off extraction once the trees stand
if {$spef_file ne ""} {
  set ::clock_tree_built 1
  read_sdc $env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  puts "classes: $def_file with $spef_file, propagated clocks, $check at $corner"
} elseif {[info exists env(CLASS_CLOCKS)] && $env(CLASS_CLOCKS) eq "cts"} {
  set ::clock_tree_built 1
  read_sdc $env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  source $env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "classes: $def_file with wires estimated from placement, built trees, $check at $corner"
} else {
  read_sdc $env(FUNC_SDC)
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "classes: $def_file with wires estimated from placement, ideal clocks"
}

# Classes by endpoint or startpoint
proc data_pins {pattern} {
  set found {}
  foreach pin [all_registers -data_pins] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}
proc clock_pins {pattern} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}
set sram_inputs {}
set sram_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *]] {
  set name [get_full_name $pin]
  if {[regexp {/(rclk|wclk)$} $name]} {
    lappend sram_clocks $pin
  } elseif {[get_property $pin direction] eq "input"} {
    lappend sram_inputs $pin
  }
}
set classes [list \
  "output scaling" [list -from [clock_pins {^u_output\.select_rate}] -to [data_pins {product_high.*/D$}]] \
  "bank accumulate loop" [list -from [clock_pins {u_bank\.accumulator\[.*/CLK$}] -to [data_pins {u_bank\.accumulator\[.*/D$}]] \
  "slot table loop" [list -from [clock_pins {^u_slot_table\..*(phase_word|pointer_word).*/CLK$}] \
    -to [data_pins {^u_slot_table\..*(phase_word|pointer_word).*/D$}]] \
  "multipliers" [list -to [data_pins {^u_(tv_mult|subfilter)\..*/D$}]] \
  "SRAM reads" [list -from $sram_clocks] \
  "SRAM writes" [list -to $sram_inputs] \
  "input ports" [list -from [all_inputs]] \
  "output ports" [list -to [all_outputs]] \
  "all paths" {} \
]
if {$delay eq "min"} {
  set classes [linsert $classes end-2 "scan hops" [list -to [data_pins {/SI$}]]]
}
foreach {class selection} $classes {
  foreach item $selection {
    if {![string match -* $item] && ![llength $item]} {
      error "classes: no pin matches the class $class"
    }
  }
}

# Report the worst path of each class
set missing 0
foreach {class selection} $classes {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$selection]
  if {![llength $ends]} {
    puts [format "classes: FAIL %-22s no path" $class]
    incr missing
    continue
  }
  set end [lindex $ends 0]
  foreach candidate $ends {
    if {[$candidate slack] < [$end slack]} {
      set end $candidate
    }
  }
  set slack [expr {[$end slack] * 1e12}]
  set start_pin [get_full_name [[[$end path] start_path] pin]]
  puts [format "classes: %-22s %8.1f ps  %s -> %s" $class $slack $start_pin [get_full_name [$end pin]]]
}
if {$missing} {
  error "classes: $missing classes have no path"
}
