# Scan shift mode of two abutted copies

# Sample clock on both copies
set sample_period 5000.0
create_clock -name sclk -period $sample_period [get_ports {copy0_sclk copy1_sclk}]
set_clock_uncertainty -setup 150.0 [get_clocks sclk]
set_clock_uncertainty -hold 8.0 [get_clocks sclk]

# Fabric clock on both copies
set fabric_period 5000.0
create_clock -name hclk -period $fabric_period [get_ports {copy0_hclk copy1_hclk}]
set_clock_uncertainty -setup 150.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# Hold scan_en high so that the chains are timed from scan_in to scan_out.
set_case_analysis 1 [get_ports {copy0_scan_en copy1_scan_en}]

# Hold srst_n high: the tester keeps the sample reset off while it shifts.
set_case_analysis 1 [get_ports {copy0_srst_n copy1_srst_n}]

source constraints/pair/common.sdc

foreach copy {copy0 copy1} {
  # Sample domain ports and scan chains 0 to 14
  set sample_inputs [concat [get_ports ${copy}_din_*] [dict get $sample_scan_inputs $copy]]
  set sample_outputs [concat [get_ports ${copy}_dout_*] [dict get $sample_scan_outputs $copy]]
  set_input_delay -clock sclk -max [expr {$sample_arrival + 2000.0}] $sample_inputs
  set_input_delay -clock sclk -min $sample_arrival $sample_inputs
  set_output_delay -clock sclk -max [expr {2000.0 - $sample_arrival}] $sample_outputs
  set_output_delay -clock sclk -min [expr {-$sample_arrival}] $sample_outputs

  # Fabric domain ports and scan chain 15
  set fabric_inputs [concat [get_ports "${copy}_ahb_hsel ${copy}_ahb_haddr* ${copy}_ahb_htrans* ${copy}_ahb_hwrite ${copy}_ahb_hsize* ${copy}_ahb_hwdata* ${copy}_ahb_hready ${copy}_hresetn"] [dict get $fabric_scan_inputs $copy]]
  set fabric_outputs [concat [get_ports "${copy}_ahb_hrdata* ${copy}_ahb_hreadyout ${copy}_ahb_hresp"] [dict get $fabric_scan_outputs $copy]]
  set_input_delay -clock hclk -max [expr {$fabric_arrival + 2000.0}] $fabric_inputs
  set_input_delay -clock hclk -min $fabric_arrival $fabric_inputs
  set_output_delay -clock hclk -max [expr {2000.0 - $fabric_arrival}] $fabric_outputs
  set_output_delay -clock hclk -min [expr {-$fabric_arrival}] $fabric_outputs
}

# Timing bus, south in at copy 0 and north out at copy 1
set_input_delay -clock sclk -max [expr {$sample_arrival + 2000.0}] [get_ports {copy0_tbus_s_*}]
set_input_delay -clock sclk -min $sample_arrival [get_ports {copy0_tbus_s_*}]
set_output_delay -clock sclk -max [expr {2000.0 - $sample_arrival}] [get_ports {copy1_tbus_n_*}]
set_output_delay -clock sclk -min [expr {-$sample_arrival}] [get_ports {copy1_tbus_n_*}]
