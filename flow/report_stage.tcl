# Stage reports

# Write the stage's timing reports and print its summary line. Extra figures, such as overflow or
# router violations, come in as a list of label and value.
proc report_stage {stage report_dir {extra {}}} {
  file mkdir $report_dir
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Worst slack by corner
  set figures {}
  foreach corner {slow fast} {
    lappend figures "setup $corner ps" [format %.1f [worst_slack -max -scene $corner]]
    lappend figures "hold $corner ps" [format %.1f [worst_slack -min -scene $corner]]
  }
  lappend figures "setup tns ps" [format %.1f [total_negative_slack -max]]
  lappend figures "hold tns ps" [format %.1f [total_negative_slack -min]]
  report_checks -scene slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup.rpt
  report_checks -scene fast -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_fast.rpt
  report_checks -scene slow -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
  report_clock_latency -scenes slow -digits 1 > $report_dir/clock_latency.rpt

  # Cells, area and threshold mix, with taps and without fill, as the placement stage counts them
  set cell_count 0
  set slvt_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
  lappend figures cells $cell_count "cell area um2" [format %.1f $cell_area] \
    "slvt %" [format %.2f [expr {100.0 * $slvt_count / $cell_count}]]
  set figures [concat $figures $extra]

  # Print one line and keep the table
  set summary [open $report_dir/summary.rpt w]
  set line {}
  foreach {label value} $figures {
    puts $summary [format "%-24s %s" $label $value]
    lappend line "$label $value"
  }
  close $summary
  puts "$stage: summary: [join $line {, }]"
}
