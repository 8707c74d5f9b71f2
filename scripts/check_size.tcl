# Size and threshold check

set def_file $env(SIZE_DEF)
set stage $env(SIZE_STAGE)

# Targets of the specification
# The die is the outline of the floorplan at TAPS 9, or the derivative's own at TAPS 8. It joins the
# locked limits at RTL freeze.
set slvt_limit 28.0
set spec_utilization [expr {[info exists env(SIZE_UTILIZATION)] ? $env(SIZE_UTILIZATION) : 53.0}]
set utilization_tolerance [expr {[info exists env(SIZE_UTILIZATION_TOLERANCE)] ? $env(SIZE_UTILIZATION_TOLERANCE) : 1.0}]
set spec_ratio 2.2
set ratio_tolerance 0.01
set spec_width [expr {[info exists env(SIZE_DIE_WIDTH)] ? $env(SIZE_DIE_WIDTH) : "210.870"}]
set spec_height [expr {[info exists env(SIZE_DIE_HEIGHT)] ? $env(SIZE_DIE_HEIGHT) : "95.850"}]
set tap_cells {^TAPCELL}
set fill_cells {^(FILLER|DECAP)}

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "check_size: $stage stage, $def_file"
set failures {}
if {![string is double -strict $spec_utilization] || ![string is double -strict $utilization_tolerance] ||
    $utilization_tolerance < 0} {
  puts "check_size: FAIL  utilization window '$spec_utilization' within '$utilization_tolerance' points is not a number"
  exit 1
}

# Record one check and print its outcome
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check_size: pass  $message"
  } else {
    puts "check_size: FAIL  $message"
    lappend ::failures $message
  }
}

# Count cells by threshold, and the area of cells, taps and SRAMs without fill
set cells 0
set slvt_cells 0
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp $fill_cells $name]} continue
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [regexp $tap_cells $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max($cells, 1)}]
expect {$cells > 0 && $slvt_share <= $slvt_limit} \
  [format "SLVT share %.2f%% (%d of %d cells) is at most %.0f%%" $slvt_share $slvt_cells $cells $slvt_limit]

# Utilization of the core, judged at placement
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $instance_area / $core_area}]
set message [format "utilization %.2f%% of a %.1f um2 core" $utilization $core_area]
if {$stage eq "place"} {
  if {[info exists env(SIZE_UTILIZATION)] || [info exists env(SIZE_UTILIZATION_TOLERANCE)]} {
    set window [format "%s lies in %.1f to %.1f%%" $message \
      [expr {$spec_utilization - $utilization_tolerance}] [expr {$spec_utilization + $utilization_tolerance}]]
  } else {
    set window [format "%s is %.0f%% within %.1f points" $message $spec_utilization $utilization_tolerance]
  }
  expect {abs($utilization - $spec_utilization) <= $utilization_tolerance} $window
} else {
  puts "check_size: note  $message, judged at placement only"
}

# Outline and die
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set ratio [expr {$width / $height}]
expect {$width > $height} [format "long edges run north and south (%.3f by %.3f um)" $width $height]
expect {abs($ratio - $spec_ratio) <= $ratio_tolerance * $spec_ratio} \
  [format "outline ratio %.3f is %.1f:1 within %.0f%%" $ratio $spec_ratio [expr {100 * $ratio_tolerance}]]
expect {round($width * $dbu) == round($spec_width * $dbu) && round($height * $dbu) == round($spec_height * $dbu)} \
  [format "die %.3f x %.3f um is the specified %.3f x %.3f um" $width $height $spec_width $spec_height]

# Verdict
if {[llength $failures]} {
  puts "check_size: FAIL, [llength $failures] checks failed on $def_file"
  exit 1
}
puts "check_size: PASS on $def_file"
