"""Seam windows that the deck checked in sign-off runs of the pair."""

import glob
import os
import re
import sys

import klayout.db as db

# The deck's window grid on the pair, and the bus crossing
WINDOW = 9.585
COLUMNS = 22
SEAM_ROWS = (9, 10)
SEAM_Y = 95.85
BUS_X = (20.016, 26.952)
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}


def window_name(column, row):
    left, bottom = column * WINDOW, row * WINDOW
    return f"c{column}r{row} ({left:.3f} to {left + WINDOW:.3f}, {bottom:.3f} to {bottom + WINDOW:.3f} um)"


def locate(path):
    """Column and row of a window clip, from the centre of its vias."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top.name != "rsmp_pair":
        sys.exit(f"seam_windows: {path} is a clip of {top.name}, not of the pair")
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in VIA_LAYERS and info.datatype == 0:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                box += region.bbox().to_dtype(layout.dbu)
    if box.empty() or box.width() > 2 * WINDOW or box.height() > 2 * WINDOW:
        sys.exit(f"seam_windows: cannot place {path}, its vias span {box}")
    centre = box.center()
    return int(centre.x // WINDOW), int(centre.y // WINDOW)


bus_column = int(BUS_X[0] // WINDOW)
if int(BUS_X[1] // WINDOW) != bus_column:
    sys.exit("seam_windows: the bus crosses two window columns")
crossing = {(bus_column, row) for row in SEAM_ROWS}
seam = {(column, row) for column in range(COLUMNS) for row in SEAM_ROWS}
print(f"seam_windows: {len(seam)} windows touch the seam at y = {SEAM_Y} um; the bus crosses it in "
      + " and ".join(window_name(*window) for window in sorted(crossing)))

# Read each run's window clips
checked = set()
for run in sys.argv[1:]:
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        sys.exit(f"seam_windows: {run} holds no window of the deck")
    windows = {locate(path) for path in clips}
    if len(windows) != len(clips):
        sys.exit(f"seam_windows: {run} has {len(clips)} clips on {len(windows)} windows")
    found = sorted(windows & seam)
    checked |= windows & seam
    print(f"seam_windows: {run}: {len(clips)} windows, {len(found)} at the seam: "
          + ", ".join(f"c{column}r{row}" for column, row in found))
    for window in sorted(crossing):
        state = "checked" if window in windows else "not checked"
        print(f"seam_windows: {run}: bus crossing {window_name(*window)} {state}")

# Sum up
missed = sorted(seam - checked)
print(f"seam_windows: {len(checked)} of {len(seam)} seam windows checked in {len(sys.argv) - 1} runs")
print("seam_windows: never checked: " + (", ".join(f"c{column}r{row}" for column, row in missed) or "none"))
print("seam_windows: bus crossing " + ("checked" if crossing <= checked else "NOT fully checked"))
