# Liberty views against the block

set corner $env(VIEW_CORNER)
set views_dir $env(VIEWS_DIR)
set propagated [expr {$env(VIEW_STAGE) ne "place"}]
set view_sdc $views_dir/rsmp_$corner.sdc
set tolerance 5.0
set port_driver BUFx4_ASAP7_75t_R
set figures {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}

# Setup slacks that the views cannot hold
# srst_n into the sample domain is bounded by set_max_delay -ignore_clock_latency.
# A view folds the clock latency into its arcs, so its slack there is high by about the latency.
# These figures are printed and not judged.
set latency_free {srst_n}

foreach lib [concat $env(VIEW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_liberty $views_dir/rsmp_$corner.lib
puts "check_views: $corner corner, $env(VIEW_STAGE) stage"

# Return {port {setting {figure slack}}} for every port that is not a clock
# Each slack is taken once with ideal input edges, as the views are written, and once with the
# specification's driver on the data inputs. The loads stay at the constraints' 10 fF. An input
# that reaches no endpoint is marked unread, because the timer gives its port a slack of minus
# its input delay where the view has no arc at all.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set ports {}
  set data_inputs {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    lappend ports $port
    if {[get_property $port direction] eq "input"} {
      lappend data_inputs $port
    }
  }
  set slacks {}
  foreach setting {ideal driven} {
    if {$setting eq "driven"} {
      set_driving_cell -lib_cell $::port_driver -pin Y $data_inputs
    }
    foreach port $ports {
      set unread [expr {$port in $data_inputs && [llength [get_fanout -from $port -endpoints_only -flat]] == 0}]
      foreach figure $::figures {
        dict set slacks [get_full_name $port] $setting $figure [expr {$unread ? "unread" : [get_property $port $figure]}]
      }
    }
  }
  return $slacks
}

# Build a wrapper around the view's cell, one port for each pin or bus
set cell [lindex [get_lib_cells rsmp_$corner/rsmp] 0]
set buses {}
set scalars {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_full_name $pin]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set scalars $name [get_property $pin direction]
  }
}
set wrapper $views_dir/rsmp_${corner}_wrapper.v
set output [open $wrapper w]
puts $output "module rsmp_view ([join [dict keys $scalars] {, }]);"
dict for {name direction} $scalars {
  set range [expr {[dict exists $buses $name] ? "\[[tcl::mathfunc::max {*}[dict get $buses $name]]:[tcl::mathfunc::min {*}[dict get $buses $name]]\] " : ""}]
  puts $output "  $direction $range$name;"
}
puts $output "  rsmp view ([join [lmap name [dict keys $scalars] {string cat . $name ( $name )}] {, }]);"
puts $output "endmodule"
close $output

# Time the view
# Neither side sets ::clock_tree_built, so the port delays count from the clock edge at the pin,
# where the arcs of the view start, and not from the mean arrival at the registers.
read_verilog $wrapper
link_design -no_black_boxes rsmp_view
read_sdc $view_sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set view_slacks [port_slacks]
puts "check_views: timed the view's [dict size $view_slacks] ports"

# Time the block with its parasitics
read_verilog $env(VIEW_NETLIST)
link_design -no_black_boxes rsmp
read_spef $views_dir/rsmp_$corner.spef
report_parasitic_annotation
read_sdc $view_sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set block_slacks [port_slacks]
puts "check_views: timed the block's [dict size $block_slacks] ports"

# Compare port by port
set report [open $views_dir/check_views_$corner.rpt w]
puts $report [format "%-22s %-7s %-15s %10s %10s %8s" port setting figure view block error]
set compared 0
set unconstrained 0
set unjudged {}
set failures {}
set worst {0.0 none}
set worst_by_arc {}
dict for {port settings} $block_slacks {
  if {![dict exists $view_slacks $port]} {
    lappend failures "$port is missing from the view"
    continue
  }
  dict for {setting values} $settings {
    foreach figure $figures {
      set block [dict get $values $figure]
      set view [dict get $view_slacks $port $setting $figure]
      set block_open [expr {![string is double -strict $block] || abs($block) > 1e20}]
      set view_open [expr {![string is double -strict $view] || abs($view) > 1e20}]
      if {$block_open && $view_open} {
        incr unconstrained
        continue
      }
      if {$block_open != $view_open} {
        lappend failures "$port $setting $figure is timed on one side only (view $view, block $block)"
        puts $report [format "%-22s %-7s %-15s %10s %10s %8s" $port $setting $figure $view $block one-side]
        continue
      }
      set error [expr {$view - $block}]
      if {$port in $latency_free && [string match slack_max* $figure]} {
        puts $report [format "%-22s %-7s %-15s %10.2f %10.2f %8.2f  not judged" $port $setting $figure $view $block $error]
        dict set unjudged $port [format %.1f $error]
        continue
      }
      incr compared
      puts $report [format "%-22s %-7s %-15s %10.2f %10.2f %8.2f" $port $setting $figure $view $block $error]
      if {[get_property [get_ports $port] direction] eq "output"} {
        set arc "clock to output"
      } elseif {[string match slack_max* $figure]} {
        set arc setup
      } else {
        set arc hold
      }
      if {![dict exists $worst_by_arc $arc] || abs($error) > abs([lindex [dict get $worst_by_arc $arc] 0])} {
        dict set worst_by_arc $arc [list $error "$port $setting $figure"]
      }
      if {abs($error) > abs([lindex $worst 0])} {
        set worst [list $error "$port $setting $figure"]
      }
      if {abs($error) > $tolerance} {
        lappend failures [format "%s %s %s: view %.2f ps, block %.2f ps" $port $setting $figure $view $block]
      }
    }
  }
}
close $report

# Verdict
puts [format "check_views: %d slacks compared, %d unconstrained on both sides, worst error %.2f ps at %s" \
  $compared $unconstrained {*}$worst]
foreach arc {setup hold "clock to output"} {
  if {[dict exists $worst_by_arc $arc]} {
    puts [format "check_views: worst %s error %.2f ps at %s" $arc {*}[dict get $worst_by_arc $arc]]
  } else {
    puts "check_views: FAIL no $arc slack was compared"
    lappend failures "no $arc slack"
  }
}
dict for {port error} $unjudged {
  puts "check_views: note  $port setup slack of the view differs by $error ps, a bound that ignores clock latency"
}
foreach failure [lrange $failures 0 20] {
  puts "check_views: FAIL $failure"
}
if {$compared == 0 || [llength $failures]} {
  puts "check_views: FAIL, $corner view is off the block by more than $tolerance ps at [llength $failures] slacks"
  exit 1
}
puts "check_views: PASS, $corner view within $tolerance ps of the block at every port"
