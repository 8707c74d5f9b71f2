# Placement reports

set report_dir $env(STAGE_DIR)/reports
file mkdir $report_dir
estimate_parasitics -placement

# Worst slack and the worst paths
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_total [total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
check_setup -verbose > $report_dir/check_setup.rpt

# Worst slack by unit, from the name of each endpoint
set unit_slack [dict create]
set unit_path [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set unit $env(DESIGN_TOP)
  if {[string first . $endpoint] > 0} {
    set unit [lindex [split $endpoint .] 0]
  }
  set slack [get_property $path_end slack]
  if {![dict exists $unit_slack $unit] || $slack < [dict get $unit_slack $unit]} {
    dict set unit_slack $unit $slack
    dict set unit_path $unit "[get_full_name [get_property $path_end startpoint]] -> $endpoint"
  }
}
set units [open $report_dir/units.rpt w]
puts $units [format "%-24s %10s  %s" unit "slack ps" "worst path"]
foreach unit [lsort [dict keys $unit_slack]] {
  puts $units [format "%-24s %10.1f  %s" $unit [dict get $unit_slack $unit] [dict get $unit_path $unit]]
}
close $units

# Area, utilization and threshold mix
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $report_dir/summary.rpt w]
foreach {label value} [list \
  "setup worst slack ps" [format %.1f $setup_slack] \
  "setup total negative slack ps" [format %.1f $setup_total] \
  "hold worst slack ps" [format %.1f $hold_slack] \
  "cells" $cell_count \
  "cell area um2" [format %.1f $cell_area] \
  "macro area um2" [format %.1f $macro_area] \
  "core area um2" [format %.1f $core_area] \
  "utilization %" [format %.2f $utilization] \
  "slvt cells %" [format %.2f [expr {100.0 * $slvt_count / $cell_count}]]] {
  puts $summary [format "%-32s %s" $label $value]
  puts "place: $label $value"
}
close $summary

# Look for unconstrained endpoints, misplaced macros and loose supply pins
set faults {}
set setup_text [read [open $report_dir/check_setup.rpt]]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> count]} {
  lappend faults "$count unconstrained endpoints"
}
set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
      lappend faults "macro [$inst getName] leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    foreach other $macro_boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend faults "macro [$inst getName] overlaps another"
      }
    }
    lappend macro_boxes $box
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend faults "$supply grid: $message"
  }
}
foreach fault [lrange $faults 0 20] {
  puts "place: FAULT $fault"
}
