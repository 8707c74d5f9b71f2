# Layout constraints

source constraints/func.sdc

# Free scan_en during layout, so that repair buffers its tree and pads the shift paths for hold.
# The signoff modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$sample_reference -max [expr {0.4 * $sample_period}] [get_ports scan_en]
set_input_delay {*}$sample_reference -min 0.0 [get_ports scan_en]
