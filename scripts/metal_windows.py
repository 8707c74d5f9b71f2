"""Windows changed by a metal revision."""

import argparse
import glob
import os
import re
import sys
import time

import klayout.db as db

# The deck's window grid on the block, in database units of 0.25 nm
TOP = "rsmp"
DBU = 0.00025
WINDOW = 38340
COLUMNS = 22
ROWS = 10
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
LAYER_NAMES = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
               50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}


def fail(message):
    sys.exit(f"metal_windows: {message}")


def layer_label(layer, datatype):
    name = LAYER_NAMES.get(layer)
    if name is None:
        return f"{layer}/{datatype}"
    if datatype == 0:
        return f"{name} ({layer}/{datatype})"
    return f"{name} pin/label ({layer}/{datatype})"


def window_name(column, row):
    left, bottom = column * WINDOW * DBU, row * WINDOW * DBU
    return f"c{column}r{row} ({left:.3f} to {left + WINDOW * DBU:.3f}, {bottom:.3f} to {bottom + WINDOW * DBU:.3f} um)"


def is_gds(path):
    with open(path, "rb") as stream:
        return stream.read(4) == b"\x00\x06\x00\x02"


def read_block(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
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
    return layout


def locate(path):
    """Column and row of a window clip, from the centre of its vias."""
    if not is_gds(path):
        fail(f"clip {path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read clip {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"{path} is a clip of {', '.join(tops) or 'no cell'}, not of {TOP}")
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in VIA_LAYERS and info.datatype == 0:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                box += region.bbox().to_dtype(layout.dbu)
    span = 2 * WINDOW * DBU
    if box.empty() or box.width() > span or box.height() > span:
        fail(f"cannot place {path}, its vias span {box}")
    centre = box.center()
    column, row = int(centre.x // (WINDOW * DBU)), int(centre.y // (WINDOW * DBU))
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        fail(f"{path} lies outside the block's grid at {centre}")
    return column, row


parser = argparse.ArgumentParser(description="List the deck windows that hold changed shapes.")
parser.add_argument("--base", required=True, help="GDS of the released block")
parser.add_argument("--new", required=True, help="GDS of the metal revision")
parser.add_argument("runs", nargs="*", help="sign-off run folders")
arguments = parser.parse_args()
started = time.time()

# Locate each run's window clips
# Read the clips ahead of the XOR, so that a bad run folder fails before the long compare.
run_windows = {}
for run in arguments.runs:
    if not os.path.isdir(run):
        fail(f"run folder {run} does not exist")
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        fail(f"{run} holds no window of the deck")
    located = {locate(path) for path in clips}
    if len(located) != len(clips):
        fail(f"{run} has {len(clips)} clips on {len(located)} windows")
    run_windows[run] = located
    print(f"metal_windows: {run}: located {len(clips)} window clips", flush=True)

# Read both releases
print(f"metal_windows: reading {arguments.base} and {arguments.new}", flush=True)
base = read_block(arguments.base, "base GDS")
new = read_block(arguments.new, "new GDS")
die = db.Box(0, 0, COLUMNS * WINDOW, ROWS * WINDOW)
for layout, path in ((base, arguments.base), (new, arguments.new)):
    if abs(layout.dbu - DBU) > 1e-9:
        fail(f"{path} has a database unit of {layout.dbu} um, not {DBU}")
    if not layout.top_cell().bbox().inside(die):
        fail(f"{path} spans {layout.top_cell().dbbox()}, beyond the die of the grid")

# XOR every layer of either file
# Both layouts share one deep shape store, so the XOR works on the cell hierarchy and only the
# result is flattened.
store = db.DeepShapeStore()
store.threads = 4
layers = sorted({(info.layer, info.datatype)
                 for layout in (base, new)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
print(f"metal_windows: comparing {len(layers)} layers with 4 threads", flush=True)
identical = []
changes = {}
for layer, datatype in layers:
    base_region = db.Region(base.top_cell().begin_shapes_rec(base.layer(layer, datatype)), store)
    new_region = db.Region(new.top_cell().begin_shapes_rec(new.layer(layer, datatype)), store)
    difference = base_region ^ new_region
    difference.flatten()
    if difference.is_empty():
        identical.append((layer, datatype))
        continue
    changes[(layer, datatype)] = difference
    print(f"metal_windows: changed {layer_label(layer, datatype)}: "
          f"XOR {difference.area() * DBU * DBU:.4f} um2 in {difference.count()} polygons", flush=True)

# List the mask layers
print(f"metal_windows: mask list, {len(changes)} layers changed: "
      + (", ".join(layer_label(*key) for key in changes) or "none"))
print(f"metal_windows: identical, {len(identical)} layers: "
      + ", ".join(layer_label(*key) for key in identical))
print(f"metal_windows: compared in {time.time() - started:.0f} s", flush=True)

# Map the XOR shapes onto the grid
# Count a box edge that lies on a window boundary for both windows, so that a doubtful window is
# listed rather than dropped.
windows = {}
for key, difference in changes.items():
    for polygon in difference.each():
        box = polygon.bbox()
        for column in range(max(box.left // WINDOW, 0), min(box.right // WINDOW, COLUMNS - 1) + 1):
            for row in range(max(box.bottom // WINDOW, 0), min(box.top // WINDOW, ROWS - 1) + 1):
                windows.setdefault((column, row), set()).add(key)
print(f"metal_windows: {len(windows)} of {COLUMNS * ROWS} windows hold changed shapes")
for window in sorted(windows):
    names = ", ".join(layer_label(*key) for key in sorted(windows[window]))
    print(f"metal_windows: {window_name(*window)}: {names}")
if not arguments.runs:
    sys.exit(0)

# Match each run against the changed windows
checked = set()
for run, located in run_windows.items():
    found = sorted(located & windows.keys())
    checked |= set(found)
    print(f"metal_windows: {run}: {len(located)} windows checked, {len(found)} of them changed: "
          + (", ".join(f"c{column}r{row}" for column, row in found) or "none"), flush=True)

# Sum up
missed = sorted(windows.keys() - checked)
print(f"metal_windows: {len(checked)} of {len(windows)} changed windows checked in {len(arguments.runs)} runs")
print("metal_windows: never checked: " + (", ".join(f"c{column}r{row}" for column, row in missed) or "none"))
print(f"metal_windows: done in {time.time() - started:.0f} s")
