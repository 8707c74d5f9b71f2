"""Pictures of a metal revision."""

import argparse
import os
import sys
import time

import klayout.db as db
import klayout.lay as lay

TOP = "rsmp"
DBU = 0.00025
MARGIN = 2.0
SPLIT = 100.0
WIDTH = 1600
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}
LAYERS = sorted({**METALS, **VIAS}.items())

# Windows by side of the die, each derived from the changed shapes on its side
WINDOWS = [("spare_regs", "west"), ("spare_output", "east")]

# Overlay layers, kept clear of the PDK's numbers
REMOVED = (1001, 0)
ADDED = (1002, 0)
BACKGROUND = (1003, 0)
TITLE = (1004, 0)

# Pale colours of the new layout, one per metal
PALE = {19: 0xc8c8c8, 20: 0xb4c8dc, 30: 0xc8dcb4, 40: 0xdcc8b4, 50: 0xc8b4dc, 60: 0xb4dcdc, 70: 0xdcdcb4}


def fail(message):
    sys.exit(f"metal_pictures: {message}")


def is_gds(path):
    with open(path, "rb") as stream:
        return stream.read(4) == b"\x00\x06\x00\x02"


def read_block(path, what):
    if not is_gds(path):
        fail(f"{what} {path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {what} {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"{what} {path} has top cell {', '.join(tops) or 'none'}, not {TOP}")
    if abs(layout.dbu - DBU) > 1e-9:
        fail(f"{what} {path} has a database unit of {layout.dbu} um, not {DBU}")
    return layout


def window_region(layout, layer, box):
    index = layout.find_layer(layer, 0)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) & db.Region(box)


def add_layer(view, layer, datatype, colour, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


parser = argparse.ArgumentParser(description="Draw the wires that a metal revision added and removed.")
parser.add_argument("--base", required=True, help="GDS of the released block")
parser.add_argument("--new", required=True, help="GDS of the metal revision")
parser.add_argument("--out", required=True, help="folder for the pictures")
arguments = parser.parse_args()
started = time.time()

# Read both releases
for path, what in ((arguments.base, "base GDS"), (arguments.new, "new GDS")):
    if not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
print(f"metal_pictures: reading {arguments.base} and {arguments.new}", flush=True)
base = read_block(arguments.base, "base GDS")
new = read_block(arguments.new, "new GDS")
die = new.top_cell().bbox()

# XOR the routing and via layers
# Both layouts share one deep shape store, so the XOR works on the cell hierarchy and only the
# result is flattened.
store = db.DeepShapeStore()
store.threads = 4
changes = {}
print(f"metal_pictures: comparing {len(LAYERS)} layers with 4 threads", flush=True)
for layer, name in LAYERS:
    regions = []
    for layout in (base, new):
        index = layout.find_layer(layer, 0)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    difference.flatten()
    flat = db.Region()
    flat.insert(difference)
    changes[layer] = flat
    print(f"metal_pictures: {name}: XOR {flat.area() * DBU * DBU:.4f} um2 in {flat.count()} polygons", flush=True)
print(f"metal_pictures: compared in {time.time() - started:.0f} s", flush=True)

# Bound the changed shapes on each side of the die
split = int(round(SPLIT / DBU))
bounds = {"west": db.Box(), "east": db.Box()}
for difference in changes.values():
    for polygon in difference.each():
        box = polygon.bbox()
        side = "west" if box.center().x < split else "east"
        bounds[side] += box
empty = [name for name, side in WINDOWS if bounds[side].empty()]
if empty:
    fail(f"no changed shape on M1 to M7 or V1 to V6 for window {', '.join(empty)}, "
         f"so the two GDS files are not the expected releases")

# Split each window's changes by the layout that holds them
# An XOR shape that lies in the old layout was removed, one that lies in the new layout was added.
margin = int(round(MARGIN / DBU))
plans = []
for name, side in WINDOWS:
    window = bounds[side].enlarged(margin, margin) & die
    removed = {}
    added = {}
    for layer, _ in LAYERS:
        changed = changes[layer] & db.Region(window)
        if changed.is_empty():
            continue
        removed[layer] = changed & window_region(base, layer, window)
        added[layer] = changed & window_region(new, layer, window)
    plans.append((name, window, removed, added))

    # Report the window
    print(f"metal_pictures: {name}: changed shapes span {bounds[side].to_dtype(DBU)}, "
          f"window {window.to_dtype(DBU)} um", flush=True)
    print(f"metal_pictures: {name}: {'layer':6s} {'added um2':>10s} {'removed um2':>12s}")
    for layer, label in LAYERS:
        if layer in removed:
            print(f"metal_pictures: {name}: {label:6s} {added[layer].area() * DBU * DBU:10.4f} "
                  f"{removed[layer].area() * DBU * DBU:12.4f}")
    total_added = sum(region.area() for region in added.values()) * DBU * DBU
    total_removed = sum(region.area() for region in removed.values()) * DBU * DBU
    print(f"metal_pictures: {name}: {'total':6s} {total_added:10.4f} {total_removed:12.4f}", flush=True)

# Put the overlay into the new layout
top = new.top_cell()
removed_index = new.layer(*REMOVED)
added_index = new.layer(*ADDED)
background_index = new.layer(*BACKGROUND)
title_index = new.layer(*TITLE)
for _, _, removed, added in plans:
    for region in removed.values():
        top.shapes(removed_index).insert(region)
    for region in added.values():
        top.shapes(added_index).insert(region)

# Set up the view
# Show the new layout as pale outlines of M1 to M7 and the cell outlines, with the removed
# shapes in blue and the added ones in red on top.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("drawing-workers", "4")
view.show_layout(new, False)
view.clear_layers()
for layer in METALS:
    add_layer(view, layer, 0, PALE[layer], 1)
add_layer(view, 100, 0, 0xa0a0a0, 1)
add_layer(view, REMOVED[0], REMOVED[1], 0x1f4fd8, 0, 2)
add_layer(view, ADDED[0], ADDED[1], 0xe02020, 0, 2)
add_layer(view, BACKGROUND[0], BACKGROUND[1], 0xffffff, 0)
add_layer(view, TITLE[0], TITLE[1], 0x000000, 0)
view.max_hier()

# Draw each window under a title band
os.makedirs(arguments.out, exist_ok=True)
generator = db.TextGenerator.default_generator()
for name, window, removed, added in plans:
    band = int(window.height() * 0.08)
    picture = db.Box(window.left, window.bottom, window.right, window.top + band)
    text_height = band * 0.6 * DBU
    top.shapes(background_index).clear()
    top.shapes(title_index).clear()
    top.shapes(background_index).insert(db.Box(window.left, window.top, window.right, window.top + band))
    title = f"{name}: new wires red, removed wires blue"
    lettering = generator.text(title, DBU, text_height / (generator.height() * generator.dbu()))
    lettering.move(window.left + band // 4, window.top + band // 5)
    top.shapes(title_index).insert(lettering)

    view.zoom_box(picture.to_dtype(DBU))
    height = int(round(WIDTH * picture.height() / picture.width()))
    path = os.path.join(arguments.out, f"metal_{name}.png")
    view.save_image(path, WIDTH, height)
    print(f"metal_pictures: {name}: wrote {path} ({WIDTH} x {height}), \"{title}\"", flush=True)

print(f"metal_pictures: done in {time.time() - started:.0f} s")
