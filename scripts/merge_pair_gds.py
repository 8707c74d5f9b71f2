"""GDS of the two-copy assembly."""

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_path, block_lef, block_gds, gds_path = sys.argv[1:5]
block = "rsmp"
black_boxes = ["fakeregfile_32x46"]

# Read the DEF with the kit's layer map and the block's abstract
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in (os.environ["TECH_LEF"], block_lef)]
layout = db.Layout()
print(f"merge_pair_gds: reading {def_path}")
layout.read(def_path, options)
top = layout.top_cell()

# Replace the abstract with the block's layout
# The DEF reader draws the block from its LEF, pins and blockages. That cell is emptied and the
# block's GDS is read into it, with the cells that it calls.
abstract = layout.cell(block)
if abstract is None:
    sys.exit(f"merge_pair_gds: {def_path} places no {block}")
children = {layout.cell(index).name for index in top.each_child_cell()}
if children != {block}:
    sys.exit(f"merge_pair_gds: the top calls {sorted(children)}, not {block} alone")
abstract.clear()
print(f"merge_pair_gds: reading {block_gds}")
layout.read(block_gds)
if layout.cell(block).is_empty():
    sys.exit(f"merge_pair_gds: {block_gds} has no cell {block}")

# Refuse a block whose SRAM is empty
# The block's vias land on the SRAM's M4 supply pins, so the block's GDS must carry them.
for name in black_boxes:
    cell = layout.cell(name)
    if cell is not None and cell.is_empty():
        sys.exit(f"merge_pair_gds: {name} is empty in {block_gds}; write the block's GDS with its LEF pins")

# Keep only the pair's top cell and what it calls
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Report the copies
for instance in top.each_inst():
    box = instance.bbox().to_dtype(layout.dbu)
    print(f"merge_pair_gds: {layout.cell(instance.cell_index).name} at ({box.left:.3f}, {box.bottom:.3f}), "
          f"{box.width():.3f} x {box.height():.3f} um")

layout.write(gds_path)
print(f"merge_pair_gds: wrote {gds_path} with {len(list(top.called_cells()))} cells under {top.name}")
