# Constraints common to every mode of the pair

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from each copy's mean clock arrival at its registers, as at the block. The
# pair sees none of those registers, so it takes the arrival of this corner from the block's views.
source $::env(CLOCK_ARRIVAL_DIR)/clock_arrival_$::env(SIGNOFF_CORNER).tcl
set sample_arrival $clock_arrival(sclk)
set fabric_arrival $clock_arrival(hclk)

# Scan chains 0 to 14 of each copy are clocked by sclk and chain 15 by hclk
foreach copy {copy0 copy1} {
  set inputs {}
  set outputs {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend inputs [get_ports "${copy}_scan_in\[$chain\]"]
    lappend outputs [get_ports "${copy}_scan_out\[$chain\]"]
  }
  dict set sample_scan_inputs $copy $inputs
  dict set sample_scan_outputs $copy $outputs
  dict set fabric_scan_inputs $copy [get_ports "${copy}_scan_in\[15\]"]
  dict set fabric_scan_outputs $copy [get_ports "${copy}_scan_out\[15\]"]
}
