# Timing bus of two abutted copies

set corner $env(PAIR_CORNER)
set model $env(PAIR_MODEL)
set views_dir $env(VIEWS_DIR)
set propagated [expr {$env(VIEW_STAGE) ne "place"}]
set bus_width 48
puts "pair_timing: $corner corner, copies timed by their [expr {$model eq "flat" ? "netlists and parasitics" : "Liberty views"}]"

# Write the top: copy 0 below, copy 1 above, copy 0's north pins on copy 1's south pins
set top $views_dir/rsmp_pair_${model}_$corner.v
set output [open $top w]
puts $output "module rsmp_pair (sclk, scan_en, tbus_s_sync, tbus_s_time, tbus_n_sync, tbus_n_time);
  input sclk;
  input scan_en;
  input tbus_s_sync;
  input \[[expr {$bus_width - 1}]:0\] tbus_s_time;
  output tbus_n_sync;
  output \[[expr {$bus_width - 1}]:0\] tbus_n_time;
  wire bus_sync;
  wire \[[expr {$bus_width - 1}]:0\] bus_time;
  rsmp copy0 (.sclk(sclk), .scan_en(scan_en), .tbus_s_sync(tbus_s_sync), .tbus_s_time(tbus_s_time), .tbus_n_sync(bus_sync), .tbus_n_time(bus_time));
  rsmp copy1 (.sclk(sclk), .scan_en(scan_en), .tbus_s_sync(bus_sync), .tbus_s_time(bus_time), .tbus_n_sync(tbus_n_sync), .tbus_n_time(tbus_n_time));
endmodule"
close $output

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
  foreach copy {copy0 copy1} {
    read_spef -path $copy $copy_spef
  }
}

# Sample clock, as at the block's own pins
# Both copies take sclk at their pins at the same instant, as in the column, where the clock
# arrives at every copy within the neighbours' window. Each copy's tree latency comes from its
# netlist and parasitics when flat, and from the arcs of its view otherwise.
create_clock -name sclk -period 904.22 [get_ports sclk]
set_clock_uncertainty -setup 27.2 [get_clocks sclk]
set_clock_uncertainty -hold 8.0 [get_clocks sclk]
set_case_analysis 0 [get_ports scan_en]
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

# Time every bit of the bus between the copies
set report [open $views_dir/pair_timing_${model}_$corner.rpt w]
puts $report [format "%-22s %10s %10s" pin "setup ps" "hold ps"]
set failures {}
set worst [dict create setup {Inf ""} hold {Inf ""}]
set pins [get_pins {copy0/tbus_n_*}]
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
  lappend failures "copy0 shows [llength $pins] timing bus pins, not [expr {$bus_width + 1}]"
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
