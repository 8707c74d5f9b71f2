# Layout settings of the 1.2288 GHz grade

source flow/settings.tcl

# Floorplan: pins and SRAM positions are taken from release 1.0's floorplan by query
# (scripts/floorplan_query.py writes them as a Tcl table), and each is checked after placing.
set base_floorplan_table $env(GRADE_FLOORPLAN_TABLE)

# Placement: the spare clusters of release 1.1, each beside the unit that it serves
set spare_clusters {regs u_regs.* slots u_slot_table.* output u_output.*}
set spare_mix {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L OA22x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L
  BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L

# Placement repair swaps threshold before it sizes: SLVT cells have the LVT footprint and cost no
# area. At most 28% of the cells may be SLVT (doc/plan.rst, "Faster speed grade").
set slvt_cells *_ASAP7_75t_SL
set slvt_share_limit 0.28
set place_setup_margin 5.0

# Clock trees: LVT buffers as in the base, with smaller leaf clusters so that no leaf carries the
# 34 sinks of clknet_leaf_76_sclk of release 1.3
set leaf_cluster_size 16
set leaf_cluster_diameter 16.0
set leaf_sink_limit 20
