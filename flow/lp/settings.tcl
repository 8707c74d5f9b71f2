# Layout settings of the low-power mask set rsmp_lp

source flow/settings.tcl

# Floorplan: the outline, pins, SRAM positions and supply straps of release 1.0, taken from its
# floorplan by query (scripts/floorplan_query.py writes them as a Tcl table) and checked after placing
set base_floorplan_table $env(GRADE_FLOORPLAN_TABLE)

# Placement: the spare clusters of release 1.1, each beside the unit that it serves
set spare_clusters {regs u_regs.* slots u_slot_table.* output u_output.*}
set spare_mix {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L OA22x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L
  BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L

# At most 28% of the cells may be SLVT; repair frees SLVT only where LVT leaves a miss
set slvt_cells *_ASAP7_75t_SL
set slvt_share_limit 0.28

# Clock trees: LVT buffers, with leaf clusters small enough that no leaf exceeds 20 sinks
set leaf_cluster_size 16
set leaf_cluster_diameter 16.0
set leaf_sink_limit 20

# SRAM clock gates: each bank's read and write gate stands beside the SRAM's clock pins, fed from
# the sclk tree one gate delay earlier, so that each SRAM clock pin keeps the arrival of release 1.1
# (lp/sram_clock_aims.tcl) within 10 ps at SS, and sized for a clock slew under 60 ps at TT
set sram_gate_pattern {*u_sram_*_clock_gate*}
set sram_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set sram_gate_reach 60.0
# The gates' rising slew at TT is about 0.65 of that at SS into 25 to 35 fF (the kit's tables for ICGx2
# to ICGx5), so 85 ps at SS keeps the pin under 60 ps at TT
set sram_gate_slew_limit 85.0
# Aim 10 ps late at the clock trees stage: with no offset, the routed pins arrived 9.5 ps earlier than
# that stage's estimate on average over the 18 pins (-15.2 to +2.7 ps)
set sram_gate_aim_offset 10.0

# Routing: with a quarter of each layer kept back, the first global route left one gcell edge in the
# bank logic between the SRAM columns of banks 4 and 5 one track over (15 of 14), so the global router
# keeps a fifth for detailed routing, as in release 3.0
set route_layer_adjustment 0.20
