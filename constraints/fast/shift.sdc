# Scan shift mode of the 1.2288 GHz grade

# Sample clock
set sample_period 5000.0
create_clock -name sclk -period $sample_period [get_ports sclk]
set_clock_uncertainty -setup 150.0 [get_clocks sclk]
set_clock_uncertainty -hold 8.0 [get_clocks sclk]

# Fabric clock
set fabric_period 5000.0
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 150.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# Hold scan_en high so that the chains are timed from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]

# Hold srst_n high: the tester keeps the sample reset off while it shifts.
set_case_analysis 1 [get_ports srst_n]

source constraints/fast/common.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample_reference [at_mean_arrival sclk]
set fabric_reference [at_mean_arrival hclk]

# Sample domain ports and scan chains 0 to 14
set sample_inputs [concat [get_ports {din_* tbus_s_*}] $sample_scan_inputs]
set sample_outputs [concat [get_ports {dout_* tbus_n_*}] $sample_scan_outputs]
set_input_delay {*}$sample_reference -max 2000.0 $sample_inputs
set_input_delay {*}$sample_reference -min 0.0 $sample_inputs
set_output_delay {*}$sample_reference -max 2000.0 $sample_outputs
set_output_delay {*}$sample_reference -min 0.0 $sample_outputs

# Fabric domain ports and scan chain 15
set fabric_inputs [concat [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}] $fabric_scan_inputs]
set fabric_outputs [concat [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}] $fabric_scan_outputs]
set_input_delay {*}$fabric_reference -max 2000.0 $fabric_inputs
set_input_delay {*}$fabric_reference -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_reference -max 2000.0 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0.0 $fabric_outputs

