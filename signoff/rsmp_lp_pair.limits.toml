# Two abutted copies of the resampler macro, low-power mask set: limits from its specification

kind = "block"
kit = "asap7"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Two outlines abutted with no gap: 210.870 x 191.700 um
[[goal]]
figure = "die_area_um2"
min = 40423.0
max = 40424.5

# Long edges north and south, copies stacked north to south
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.095
max = 1.105
