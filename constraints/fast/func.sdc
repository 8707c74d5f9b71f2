# Functional mode of the 1.2288 GHz grade

# Sample clock
set sample_period 813.80
create_clock -name sclk -period $sample_period [get_ports sclk]
# Setup uncertainty 3% of the period, rounded up to 24.5 ps as the base grade's 27.2 ps is
# (doc/plan.rst, "Faster speed grade")
set_clock_uncertainty -setup 24.5 [get_clocks sclk]
set_clock_uncertainty -hold 8.0 [get_clocks sclk]

# Fabric clock
set fabric_period 4000.0
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 120.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# Hold scan_en low so that only functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/fast/common.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample_reference [at_mean_arrival sclk]
set fabric_reference [at_mean_arrival hclk]

# The port budgets keep the base grade's absolute values, because the neighbours' delays at the
# pins don't shrink with this block's clock.

# Sample input, west edge
set_input_delay {*}$sample_reference -max 362.0 [get_ports {din_*}]
set_input_delay {*}$sample_reference -min 0.0 [get_ports {din_*}]

# Resampled output, east edge
set_output_delay {*}$sample_reference -max 452.0 [get_ports {dout_*}]
set_output_delay {*}$sample_reference -min 0.0 [get_ports {dout_*}]

# Timing bus, south in and north out
set_input_delay {*}$sample_reference -max 452.0 [get_ports {tbus_s_*}]
set_input_delay {*}$sample_reference -min 0.0 [get_ports {tbus_s_*}]
set_output_delay {*}$sample_reference -max 452.0 [get_ports {tbus_n_*}]
set_output_delay {*}$sample_reference -min 0.0 [get_ports {tbus_n_*}]

# AHB-Lite port and its reset, east edge
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_reference -max 1800.0 $fabric_inputs
set_input_delay {*}$fabric_reference -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_reference -max 1800.0 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0.0 $fabric_outputs

# Sample reset, west edge
# srst_n is asynchronous at its pin and enters the sample domain only through a two-flop
# synchronizer, so its path to the first stage gets a bound of one sample period and no hold check.
set_input_delay {*}$sample_reference -max [expr {0.4 * $sample_period}] [get_ports srst_n]
set_input_delay {*}$sample_reference -min 0.0 [get_ports srst_n]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports srst_n]
set_false_path -hold -from [get_ports srst_n]

# Scan ports, 40% of the chain's clock
set_input_delay {*}$sample_reference -max [expr {0.4 * $sample_period}] $sample_scan_inputs
set_input_delay {*}$sample_reference -min 0.0 $sample_scan_inputs
set_output_delay {*}$sample_reference -max [expr {0.4 * $sample_period}] $sample_scan_outputs
set_output_delay {*}$sample_reference -min 0.0 $sample_scan_outputs
set_input_delay {*}$fabric_reference -max [expr {0.4 * $fabric_period}] $fabric_scan_inputs
set_input_delay {*}$fabric_reference -min 0.0 $fabric_scan_inputs
set_output_delay {*}$fabric_reference -max [expr {0.4 * $fabric_period}] $fabric_scan_outputs
set_output_delay {*}$fabric_reference -min 0.0 $fabric_scan_outputs
