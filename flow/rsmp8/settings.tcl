# Layout settings of the eight-tap derivative

source flow/settings.tcl

# Floorplan: the derivative's own outline, fixed at its RTL freeze from the area of its first
# placement (doc/floorplan.rst, "Eight-tap derivative"). The core keeps a margin of four rows on
# every side and holds 333 rows of 3711 sites. With both values empty, the floorplan sizes the die
# from the netlist, as for the first trial.
set fixed_die_width 202.554
set fixed_die_height 92.070
set die_ratio 2.2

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

# Routing: the first global route overflowed two gcell edges by one to two tracks over the west end
# of the SRAM columns, where every physical track was still free, so the global router keeps a
# fifth of each layer for detailed routing in place of a quarter
set route_layer_adjustment 0.20
