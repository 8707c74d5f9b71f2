# Two abutted copies of the eight-tap resampler macro: limits from its specification

kind = "block"
kit = "asap7"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Two outlines abutted with no gap: 202.554 x 184.140 um
[[goal]]
figure = "die_area_um2"
min = 37297.5
max = 37299.0

# Long edges north and south, copies stacked north to south
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.095
max = 1.105
