# Block views for integration

set corner $env(VIEW_CORNER)
set propagated [expr {$env(VIEW_STAGE) ne "place"}]
set views_dir $env(VIEWS_DIR)
file mkdir $views_dir

# Copy a constraint file, and the files that it sources from constraints/, without set_driving_cell
proc copy_without_drivers {source target} {
  set input [open $source]
  set lines [split [read $input] \n]
  close $input
  set output [open $target w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^(\s*source\s+)(constraints/\S+)\s*$} $line -> command inner]} {
      set copy [file join [file dirname $target] [file rootname [file tail $inner]]_$::corner.sdc]
      copy_without_drivers $inner $copy
      set line "$command$copy"
    }
    puts $output $line
  }
  close $output
}

# Write the view constraints
# The driving cell on sclk would enter every arc of the model, and the top adds its own driver
# again, so the views are made from constraints without port drivers.
set view_sdc $views_dir/rsmp_$corner.sdc
set func_sdc [expr {[info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "constraints/func.sdc"}]
copy_without_drivers $func_sdc $view_sdc

# Read the kit, the SRAM and the layout
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(VIEW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $env(VIEW_DEF)

# Stop on a cell without a timing view at this corner
set unmodelled {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[get_lib_cells -quiet */$master] eq ""} {
    dict set unmodelled $master 1
  }
}
if {[dict size $unmodelled]} {
  error "views: no $corner timing view for [dict keys $unmodelled]"
}

# Apply constraints and clocks
# The port delays stay on the clock edge at the pin, because ::clock_tree_built is not set. The
# model replaces them by its own arcs in any case.
read_sdc $view_sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "views: $corner corner from the $env(VIEW_STAGE) stage, clocks [expr {$propagated ? "propagated" : "ideal"}]"

# Match the sign-off timer
if {[info exists env(VIEW_TIMER_HOOK)] && $env(VIEW_TIMER_HOOK) ne ""} {
  source $env(VIEW_TIMER_HOOK)
}

# Annotate parasitics
# The routed block takes the sign-off extraction of the corner. A block before routing has no
# wires, so its views rest on the placement estimate and say so in the log.
set spef $views_dir/rsmp_$corner.spef
if {[info exists env(VIEW_SPEF)] && $env(VIEW_SPEF) ne ""} {
  read_spef $env(VIEW_SPEF)
  file copy -force $env(VIEW_SPEF) $spef
  puts "views: parasitics extracted, from $env(VIEW_SPEF)"
} else {
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  puts "views: parasitics estimated from the placement"
}

# Write the timing model of this corner
write_timing_model -library_name rsmp_$corner -cell_name rsmp $views_dir/rsmp_$corner.lib
puts "views: wrote $views_dir/rsmp_$corner.lib"

# Write the abstract once, from the slow corner's session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rsmp.lef
  puts "views: wrote $views_dir/rsmp.lef"
}

# Record the mean clock arrival at the registers of this corner, from which the port budgets count
# A top of copies times its ports against these, because it sees none of the copies' registers.
set ::clock_tree_built 1
set arrival_file [open $views_dir/clock_arrival_$corner.tcl w]
foreach clock {sclk hclk} {
  set arrival [mean_clock_arrival $clock]
  puts $arrival_file [format "set clock_arrival(%s) %.2f" $clock $arrival]
  puts [format "views: mean %s arrival %.2f ps" $clock $arrival]
}
close $arrival_file
