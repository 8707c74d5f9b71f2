# Functional mode of two abutted copies

# Sample clock on both copies, the grade's period in ps from SAMPLE_PERIOD
set sample_period [expr {[info exists ::env(SAMPLE_PERIOD)] ? $::env(SAMPLE_PERIOD) : 904.22}]
set sample_setup_uncertainty [expr {[info exists ::env(SAMPLE_SETUP_UNCERTAINTY)] ? $::env(SAMPLE_SETUP_UNCERTAINTY) : 27.2}]
create_clock -name sclk -period $sample_period [get_ports {copy0_sclk copy1_sclk}]
set_clock_uncertainty -setup $sample_setup_uncertainty [get_clocks sclk]
set_clock_uncertainty -hold 8.0 [get_clocks sclk]

# Fabric clock on both copies
set fabric_period 4000.0
create_clock -name hclk -period $fabric_period [get_ports {copy0_hclk copy1_hclk}]
set_clock_uncertainty -setup 120.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# Hold scan_en low so that only functional paths are timed in this mode.
set_case_analysis 0 [get_ports {copy0_scan_en copy1_scan_en}]

source constraints/pair/common.sdc

foreach copy {copy0 copy1} {
  # Sample input, west edge
  set_input_delay -clock sclk -max [expr {$sample_arrival + 362.0}] [get_ports ${copy}_din_*]
  set_input_delay -clock sclk -min $sample_arrival [get_ports ${copy}_din_*]

  # Resampled output, east edge
  set_output_delay -clock sclk -max [expr {452.0 - $sample_arrival}] [get_ports ${copy}_dout_*]
  set_output_delay -clock sclk -min [expr {-$sample_arrival}] [get_ports ${copy}_dout_*]

  # AHB-Lite port and its reset, east edge
  set fabric_inputs [get_ports "${copy}_ahb_hsel ${copy}_ahb_haddr* ${copy}_ahb_htrans* ${copy}_ahb_hwrite ${copy}_ahb_hsize* ${copy}_ahb_hwdata* ${copy}_ahb_hready ${copy}_hresetn"]
  set fabric_outputs [get_ports "${copy}_ahb_hrdata* ${copy}_ahb_hreadyout ${copy}_ahb_hresp"]
  set_input_delay -clock hclk -max [expr {$fabric_arrival + 1800.0}] $fabric_inputs
  set_input_delay -clock hclk -min $fabric_arrival $fabric_inputs
  set_output_delay -clock hclk -max [expr {1800.0 - $fabric_arrival}] $fabric_outputs
  set_output_delay -clock hclk -min [expr {-$fabric_arrival}] $fabric_outputs

  # Sample reset, west edge
  # srst_n is asynchronous at its pin and enters each copy's sample domain only through a two-flop
  # synchronizer, so its path gets a bound of one sample period and no hold check.
  set_input_delay -clock sclk -max [expr {$sample_arrival + 0.4 * $sample_period}] [get_ports ${copy}_srst_n]
  set_input_delay -clock sclk -min $sample_arrival [get_ports ${copy}_srst_n]
  set_max_delay -ignore_clock_latency $sample_period -from [get_ports ${copy}_srst_n]
  set_false_path -hold -from [get_ports ${copy}_srst_n]

  # Scan ports, 40% of the chain's clock
  set_input_delay -clock sclk -max [expr {$sample_arrival + 0.4 * $sample_period}] [dict get $sample_scan_inputs $copy]
  set_input_delay -clock sclk -min $sample_arrival [dict get $sample_scan_inputs $copy]
  set_output_delay -clock sclk -max [expr {0.4 * $sample_period - $sample_arrival}] [dict get $sample_scan_outputs $copy]
  set_output_delay -clock sclk -min [expr {-$sample_arrival}] [dict get $sample_scan_outputs $copy]
  set_input_delay -clock hclk -max [expr {$fabric_arrival + 0.4 * $fabric_period}] [dict get $fabric_scan_inputs $copy]
  set_input_delay -clock hclk -min $fabric_arrival [dict get $fabric_scan_inputs $copy]
  set_output_delay -clock hclk -max [expr {0.4 * $fabric_period - $fabric_arrival}] [dict get $fabric_scan_outputs $copy]
  set_output_delay -clock hclk -min [expr {-$fabric_arrival}] [dict get $fabric_scan_outputs $copy]
}

# Timing bus, south in at copy 0 and north out at copy 1
set_input_delay -clock sclk -max [expr {$sample_arrival + 452.0}] [get_ports {copy0_tbus_s_*}]
set_input_delay -clock sclk -min $sample_arrival [get_ports {copy0_tbus_s_*}]
set_output_delay -clock sclk -max [expr {452.0 - $sample_arrival}] [get_ports {copy1_tbus_n_*}]
set_output_delay -clock sclk -min [expr {-$sample_arrival}] [get_ports {copy1_tbus_n_*}]
