# Constraints common to every mode of the 1.2288 GHz grade

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take twice the derate of the cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Scan chains 0 to 14 are clocked by sclk and chain 15 by hclk
set sample_scan_inputs {}
set sample_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend sample_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend sample_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_inputs [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]

# Crossings between sclk and hclk
# The clocks are asynchronous. Every crossing passes a two-flop synchronizer or a handshake that
# holds the data stable, so both directions get a bound of one functional sample period, the
# same in every mode, and no hold check.
set crossing_bound 813.80
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks sclk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sclk]
