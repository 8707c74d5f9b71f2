# Metal change of release 1.3 on the spare cells of release 1.1
#
# Each line joins a pin to a net: 'connect CELL PIN NET'. A spare's input leaves its tie, a spare's
# output drives a new net ('net NAME'), and a base cell's input moves to another net. Net names are
# those of the routed netlist of release 1.1.

# CAPS.METAL_REV = 1: bit 16 of the read data is the NAND of two terms, and the term with the most
# slack (remap16244/A, 357 ps at SS in release 1.1) is gated off by the CAPS select (_032999_, active
# low), so that the long way to the spares stays off the critical input
net metal_rev_term_n
net metal_rev_term
connect spare_regs_2 A net14686
connect spare_regs_2 B _032999_
connect spare_regs_2 Y metal_rev_term_n
connect spare_regs_0 A metal_rev_term_n
connect spare_regs_0 Y metal_rev_term
connect remap16244 A metal_rev_term

# Lane 0: the saturation decode of dout_tag0[1] moves behind the spare buffer
net metal_tag0_1_decode
connect spare_output_9 A _000071_
connect spare_output_9 Y metal_tag0_1_decode
connect eco_cell_273 A metal_tag0_1_decode
connect eco_cell_303 A metal_tag0_1_decode
connect eco_cell_320 A metal_tag0_1_decode

# Lane 1: the saturation decode of dout_tag1[1] moves behind the spare inverter pair
net metal_tag1_1_decode_n
net metal_tag1_1_decode
connect spare_output_0 A _000002_
connect spare_output_0 Y metal_tag1_1_decode_n
connect spare_output_1 A metal_tag1_1_decode_n
connect spare_output_1 Y metal_tag1_1_decode
connect eco_cell_277 A metal_tag1_1_decode
connect eco_cell_302 A metal_tag1_1_decode
connect eco_cell_321 A metal_tag1_1_decode
