# Clock moves: timed trial

source flow/settings.tcl

# Read the slow and fast views and the layout with the candidate moves routed
define_corners slow fast
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIBS) $env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $env(TRIAL_DB)
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires; the constraints carry the derates of on-chip variation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(STAGE_DIR)/trial.spef
read_spef $env(STAGE_DIR)/trial.spef
puts [format "clock_trial: worst slack: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps" \
  [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# Time every path into and out of each moved flip-flop, and keep the moves whose hold stays at or
# above 0 at both corners
set kept {}
set channel [open $env(TRIAL_MOVES)]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $fields] != 4} {
    continue
  }
  lassign $fields - flop pin leaf
  set figures {}
  set worst_hold 1e9
  foreach scene {slow fast} {
    set hold 1e9
    foreach data_pin {D SI QN} {
      set path [find_timing_paths -through [get_pins $flop/$data_pin] -path_delay min -scene $scene]
      if {[llength $path]} {
        set hold [expr {min($hold, [get_property [lindex $path 0] slack])}]
      }
    }
    set path [find_timing_paths -through [get_pins $flop/QN] -path_delay max -scene $scene]
    set setup [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e9}]
    lappend figures [format "%s hold %.1f setup %.1f" $scene $hold $setup]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  if {$env(TRIAL_KEPT) eq ""} {
    puts "clock_trial: $flop on its own leaf, before the move to $leaf: [join $figures {, }]"
    continue
  }
  set verdict [expr {$worst_hold >= 0.0 ? "kept" : "dropped"}]
  puts "clock_trial: $flop to $leaf: [join $figures {, }]: $verdict"
  if {$verdict eq "kept"} {
    lappend kept $line
  }
}
close $channel
if {$env(TRIAL_KEPT) eq ""} {
  exit
}

set channel [open $env(TRIAL_KEPT) w]
puts $channel "# Clock pins of release 1.1 flip-flops moved to other ungated sclk leaves, the moves that the timed"
puts $channel "# trial kept; written by flow/clock_trial.tcl (make metal-clock-trial), generated, do not edit"
foreach line $kept {
  puts $channel $line
}
close $channel
puts "clock_trial: [llength $kept] moves kept"

source flow/report_stage.tcl
report_stage trial $env(STAGE_DIR)/reports
