"""GDS of the routed design."""

import glob
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_path, gds_path = sys.argv[1], sys.argv[2]
black_box_pins = "--black-box-pins" in sys.argv[3:]

# Cells without a layout of their own: the SRAM stays empty and is read as its LEF pins
black_boxes = {"fakeregfile_32x46"}

# Read the DEF with the kit's layer map, and the LEFs by their full paths
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]
options.lefdef_config.lef_files = lefs
layout = db.Layout()
print(f"merge_gds: reading {def_path}")
layout.read(def_path, options)
top = layout.top_cell()

# Empty the cells that the kit draws and the black boxes, then read the kit's drawings into them.
# Vias that the DEF defines stay as they were read.
kit_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*.gds")))
drawn = set(black_boxes)
for path in kit_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in kit_gds:
    print(f"merge_gds: reading {os.path.basename(path)}")
    layout.read(path)

# Draw each black box as its LEF pins, when asked
# The SRAM has no layout in the kit. Sign-off takes it as its LEF pins, and the supply vias land on
# its M4 supply pins, so a deck at a level above reads those landings as M4 of even width unless
# the cell carries the pins as metal.
if black_box_pins:
    lef_paths = {os.path.splitext(os.path.basename(path))[0]: path for path in os.environ["MACRO_LEFS"].split()}
    for name in sorted(black_boxes):
        cell = layout.cell(name)
        if cell is None:
            continue
        text = open(lef_paths[name]).read()
        shapes = 0
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", text, re.S | re.M):
            layer_name = None
            for line in pin.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer_name = words[1]
                elif words[:1] == ["RECT"]:
                    number = int(re.fullmatch(r"M(\d)", layer_name).group(1))
                    target = layout.layer(db.LayerInfo({1: 19, 2: 20}.get(number, number * 10), 0))
                    cell.shapes(target).insert(db.DBox(*(float(word) for word in words[1:5])))
                    shapes += 1
        print(f"merge_gds: drew {name} as {shapes} LEF pin shapes")

# Refuse a cell that is still empty, unless it is a black box
used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and layout.cell(index).name not in black_boxes)
if empty:
    sys.exit(f"merge_gds: no drawing for {', '.join(empty)}")

# Keep only the design's top cell and what it calls
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_path)
print(f"merge_gds: wrote {gds_path} with {len(used)} cells under {top.name}")
