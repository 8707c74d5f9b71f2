# Timing bus of two abutted copies

set corner $env(PAIR_CORNER)
set model $env(PAIR_MODEL)
set views_dir $env(VIEWS_DIR)
set propagated [expr {$env(VIEW_STAGE) ne "place"}]
set bus_width 48
puts "pair_timing: $corner corner, copies timed by their [expr {$model eq "flat" ? "netlists and parasitics" : "Liberty views"}]"

# Take the grade's sample period and setup uncertainty in ps, by default those of the base grade
set sample_period [expr {[info exists env(PAIR_PERIOD)] ? $env(PAIR_PERIOD) : 904.22}]
set setup_uncertainty [expr {[info exists env(PAIR_SETUP_UNCERTAINTY)] ? $env(PAIR_SETUP_UNCERTAINTY) : 27.2}]
if {![string is double -strict $sample_period] || $sample_period <= 0 ||
    ![string is double -strict $setup_uncertainty] || $setup_uncertainty < 0} {
  puts "pair_timing: FAIL period '$sample_period' ps and setup uncertainty '$setup_uncertainty' ps are not numbers of ps"
  exit 1
}
if {[info exists env(PAIR_PERIOD)] || [info exists env(PAIR_SETUP_UNCERTAINTY)]} {
  puts "pair_timing: sclk period $sample_period ps, setup uncertainty $setup_uncertainty ps"
}

# Take the assembled pair, or write a top for a block that has none
# Release 1.0 has no assembly, so its two copies are joined by a top written here with the same
# instance and port names: copy 0 below, copy 1 above, copy 0's north pins on copy 1's south pins.
if {[info exists env(PAIR_NETLIST)] && $env(PAIR_NETLIST) ne ""} {
  set top $env(PAIR_NETLIST)
  puts "pair_timing: assembled pair $top"
} else {
  set top $views_dir/rsmp_pair_${model}_$corner.v
  set ports {}
  set declarations {}
  set connections {}
  foreach copy {0 1} {
    set pins [list sclk input 1 scan_en input 1]
    if {$copy == 0} {
      lappend pins tbus_s_sync input 1 tbus_s_time input $bus_width
    } else {
      lappend pins tbus_n_sync output 1 tbus_n_time output $bus_width
    }
    set instance_pins {}
    foreach {pin direction width} $pins {
      set range ""
      if {$width > 1} {
        set range "\[[expr {$width - 1}]:0\] "
      }
      lappend ports copy${copy}_$pin
      lappend declarations "  $direction ${range}copy${copy}_$pin;"
      lappend instance_pins ".$pin\(copy${copy}_$pin)"
    }
    if {$copy == 0} {
      lappend instance_pins ".tbus_n_sync(seam_sync)" ".tbus_n_time(seam_time)"
    } else {
      lappend instance_pins ".tbus_s_sync(seam_sync)" ".tbus_s_time(seam_time)"
    }
    lappend connections "  rsmp u_copy$copy ([join $instance_pins {, }]);"
  }
  set output [open $top w]
  puts $output "module rsmp_pair ([join $ports {, }]);
[join $declarations \n]
  wire seam_sync;
  wire \[[expr {$bus_width - 1}]:0\] seam_time;
[join $connections \n]
endmodule"
  close $output
  puts "pair_timing: no assembled pair, top written to $top"
}

# Read the copies
if {$model eq "flat"} {
  foreach lib [concat $env(VIEW_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $env(VIEW_NETLIST)
} else {
  read_liberty $views_dir/rsmp_$corner.lib
}
read_verilog $top
link_design -no_black_boxes rsmp_pair

# Drop the nets that touch a port alone
# An unread input leaves a net with a port and no pin (ahb_htrans[0]), which read_spef -path
# refuses. Such a net carries no timing.
if {$model eq "flat"} {
  set input [open $views_dir/rsmp_$corner.spef]
  set nets [split [string map [list "\n*D_NET " "\x01*D_NET "] [read $input]] \x01]
  close $input
  set copy_spef $views_dir/rsmp_pair_$corner.spef
  set output [open $copy_spef w]
  set dropped 0
  foreach net $nets {
    set connections [string range $net 0 [string first "\n*CAP" $net]]
    if {[string match {\*D_NET *} $net] && [string first "\n*I " $connections] < 0} {
      incr dropped
      continue
    }
    puts $output $net
  }
  close $output
  puts "pair_timing: left out $dropped nets that touch a port alone"

  # Join the copies at their pins
  # The assembled pair brings the extraction of its own wires: the ports over the copies' pins and
  # the bus across the seam. Without an assembly, each top net is written as 1 mOhm resistors from
  # its first node to the others, since the pins abut at zero offset.
  if {[info exists env(PAIR_SPEF)] && $env(PAIR_SPEF) ne ""} {
    set joins_spef $env(PAIR_SPEF)
    puts "pair_timing: wires of the pair from $joins_spef"
  } else {
    set joins_spef $views_dir/rsmp_pair_joins_$corner.spef
    set output [open $joins_spef w]
    puts $output "*SPEF \"ieee 1481-1999\"
*DESIGN \"rsmp_pair\"
*DATE \"[clock format [clock seconds]]\"
*VENDOR \"Galop-RSMP\"
*PROGRAM \"pair_timing.tcl\"
*VERSION \"1\"
*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER \[\]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY"
    set joined 0
    foreach net [get_nets *] {
      set nodes {}
      set connections {}
      foreach port [get_ports -quiet -of_objects $net] {
        lappend nodes [get_full_name $port]
        lappend connections "*P [get_full_name $port] [string toupper [string index [get_property $port direction] 0]]"
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        set node [regsub {/([^/]+)$} [get_full_name $pin] {:\1}]
        lappend nodes $node
        lappend connections "*I $node [string toupper [string index [get_property $pin direction] 0]]"
      }
      if {[llength $nodes] < 2} continue
      puts $output "\n*D_NET [get_full_name $net] 0\n*CONN\n[join $connections \n]\n*RES"
      set index 0
      foreach node [lrange $nodes 1 end] {
        puts $output "[incr index] [lindex $nodes 0] $node 0.001"
      }
      puts $output "*END"
      incr joined
    }
    close $output
    puts "pair_timing: joined $joined top nets at the copies' pins"
  }

  # Read the joins, then each copy under its instance
  # The joins are read first because, read last, they also silence the timer's warning about
  # unjoined loads on the nets that they miss.
  read_spef $joins_spef
  foreach copy {u_copy0 u_copy1} {
    read_spef -path $copy $copy_spef
  }
}

# Sample clock, as at the block's own pins
# Both copies take sclk at their pins at the same instant, as in the column, where the clock
# arrives at every copy within the neighbours' window. Each copy's tree latency comes from its
# netlist and parasitics when flat, and from the arcs of its view otherwise.
create_clock -name sclk -period $sample_period [get_ports {copy0_sclk copy1_sclk}]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks sclk]
set_clock_uncertainty -hold 8.0 [get_clocks sclk]
set_case_analysis 0 [get_ports {copy0_scan_en copy1_scan_en}]
if {$propagated} {
  set_propagated_clock [get_clocks sclk]
}

# On-chip variation, as in the block's constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$model eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
}

# Match the sign-off timer
if {[info exists env(VIEW_TIMER_HOOK)] && $env(VIEW_TIMER_HOOK) ne ""} {
  source $env(VIEW_TIMER_HOOK)
}

# Check the wires across the seam
# A load that no resistor joins to its driver takes the driver's arrival unchanged. A zero delay
# from driver to load therefore marks a broken join, here and from the sclk port to both copies.
set failures {}
if {$model eq "flat"} {
  set wire_delays {}
  foreach pin [concat [get_pins {u_copy0/tbus_n_*}] [get_pins {u_copy0/sclk u_copy1/sclk}]] {
    set inner [get_nets [get_full_name $pin]]
    if {[get_property $pin direction] eq "output"} {
      set drivers [get_pins -of_objects $inner -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets [string map {u_copy0/tbus_n_ u_copy1/tbus_s_} [get_full_name $pin]]] \
        -filter "direction == input"]
    } else {
      set drivers [get_ports [string map {u_copy0/ copy0_ u_copy1/ copy1_} [get_full_name $pin]]]
      set loads [get_pins -of_objects $inner -filter "direction == input"]
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
      lappend failures "[get_full_name $pin] shows [llength $drivers] drivers and [llength $loads] loads"
      continue
    }
    foreach load $loads {
      set delay [expr {[get_property $load arrival_max_rise] - [get_property $drivers arrival_max_rise]}]
      lappend wire_delays $delay
      if {$delay <= 0} {
        lappend failures [format "%s reaches %s with no wire delay, not joined" \
          [get_full_name $drivers] [get_full_name $load]]
      }
    }
  }
  if {[llength $wire_delays]} {
    puts [format "pair_timing: wires across the seam and from sclk take %.2f to %.2f ps on %d loads" \
      [tcl::mathfunc::min {*}$wire_delays] [tcl::mathfunc::max {*}$wire_delays] [llength $wire_delays]]
  }
}

# Time every bit of the bus between the copies
set report [open $views_dir/pair_timing_${model}_$corner.rpt w]
puts $report [format "%-22s %10s %10s" pin "setup ps" "hold ps"]
set worst [dict create setup {Inf ""} hold {Inf ""}]
set pins [get_pins {u_copy0/tbus_n_*}]
foreach pin $pins {
  set name [get_full_name $pin]
  set slacks {}
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $path] == 0} {
      lappend failures "$name has no $check path"
      lappend slacks none
      continue
    }
    set slack [get_property $path slack]
    lappend slacks [format %.1f $slack]
    if {$slack < 0} {
      lappend failures [format "%s misses %s by %.1f ps" $name $check [expr {-$slack}]]
    }
    if {$slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $name]
    }
  }
  puts $report [format "%-22s %10s %10s" $name {*}$slacks]
}
close $report
if {[llength $pins] != $bus_width + 1} {
  lappend failures "u_copy0 shows [llength $pins] timing bus pins, not [expr {$bus_width + 1}]"
}

# Show the worst paths
dict for {check found} $worst {
  lassign $found slack name
  if {$name eq ""} continue
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -through [get_pins $name] \
    -format full_clock_expanded -digits 1
  puts [format "pair_timing: worst %s slack %.1f ps through %s" $check $slack $name]
}

# Verdict
foreach failure [lrange $failures 0 20] {
  puts "pair_timing: FAIL $failure"
}
if {[llength $failures]} {
  puts "pair_timing: FAIL, $corner timing bus with $model copies, [llength $failures] faults"
  exit 1
}
puts "pair_timing: PASS, $corner timing bus with $model copies meets setup and hold on all [llength $pins] bits"
