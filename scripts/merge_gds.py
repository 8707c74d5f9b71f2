"""GDS of the routed design."""

import glob
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_path, gds_path = sys.argv[1], sys.argv[2]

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
