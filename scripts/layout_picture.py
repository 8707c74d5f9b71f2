"""Layout picture."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

# Show the routing layers M3 to M7 in solid colours over the die outline, without the cells'
# own metal and the supply mesh above M7
colours = {30: 0x4f8fd8, 40: 0xd86b4f, 50: 0x5fb85f, 60: 0xb05fc8, 70: 0xd8b84f}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp"))
for layer in view.each_layer():
    shown = layer.source_layer in colours and layer.source_datatype == 0
    layer.visible = shown or layer.source_layer == 235
    if shown:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 0
view.max_hier()
view.zoom_fit()

# Keep the die's aspect ratio
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path} ({width} x {height})")
