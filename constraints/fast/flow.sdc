# Layout constraints of the 1.2288 GHz grade

source constraints/fast/func.sdc

# Free scan_en during layout, so that repair buffers its tree and pads the shift paths for hold.
# The sign-off modes hold it by case analysis. scan_en reaches the registers of both clocks, so it
# is timed against each: the paths into the other clock's registers then fall under the crossing
# bound, which ignores the capture clock's latency. A budget of 20% of the sample period leaves
# the scan_en tree about 420 ps from the pin to every SE pin on both kinds of path, well inside
# the 2.0 ns that shift mode gives the scan ports.
set scan_enable_budget [expr {0.2 * $sample_period}]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$sample_reference -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$sample_reference -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_reference -max $scan_enable_budget [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_reference -min 0.0 [get_ports scan_en] -add_delay
