# Constraints, wire model and cell choice

read_sdc $env(FLOW_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
