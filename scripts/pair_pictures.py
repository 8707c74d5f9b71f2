"""Pictures of the two-copy assembly and of its seam."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, pair_png, seam_png = sys.argv[1:4]
seam = [float(value) for value in sys.argv[4:8]]

# Show M3 to M7 in solid colours over the outlines, as in the block's picture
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
    if layer.source_layer == 235:
        layer.frame_color = 0x000000
        layer.dither_pattern = 1
    if shown:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 0
view.max_hier()

# Draw the whole pair
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 800
height = int(width * box.height() / box.width())
view.save_image(pair_png, width, height)
print(f"pair_pictures: wrote {pair_png} ({width} x {height})")

# Draw the seam at the bus crossing
window = db.DBox(*seam)
view.zoom_box(window)
width = 1200
height = int(width * window.height() / window.width())
view.save_image(seam_png, width, height)
print(f"pair_pictures: wrote {seam_png} ({width} x {height}), window {window}")
