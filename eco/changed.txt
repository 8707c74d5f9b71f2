# Registers whose next state the saturation status changes, by instance pattern
u_regs.sat_status*
u_output.dout_saturated*
u_bridge_sample.bridge_read_data*
u_ahb_slave.*
