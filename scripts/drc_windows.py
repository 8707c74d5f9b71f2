"""Deck windows checked across sign-off runs."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message, code=2):
    print(f"drc_windows: {message}")
    sys.exit(code)


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--top", required=True, help="top cell of the clips")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--columns", type=int, required=True, help="window columns of the deck's grid")
parser.add_argument("--rows", type=int, required=True, help="window rows of the deck's grid")
parser.add_argument("--of-interest", default="", metavar="ROWS",
                    help="comma-separated window rows that must all be checked (default: the whole die)")
parser.add_argument("--label", default="die", help="what the windows of interest are, for the listing")
parser.add_argument("--clips-only", action="store_true", help="read clips without a report (seed search)")
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
args = parser.parse_args()

window_x = args.width / args.columns
window_y = args.height / args.rows
total = args.columns * args.rows
if args.of_interest:
    try:
        rows = sorted({int(row) for row in args.of_interest.split(",")})
    except ValueError:
        fail(f"--of-interest {args.of_interest!r} is not a list of rows")
    if rows[0] < 0 or rows[-1] >= args.rows:
        fail(f"--of-interest {args.of_interest!r} names rows outside 0 to {args.rows - 1}")
else:
    rows = list(range(args.rows))
interest = {(column, row) for column in range(args.columns) for row in rows}


def name(window):
    column, row = window
    return f"c{column}r{row}"


def span(window):
    column, row = window
    return (f"{name(window)} ({column * window_x:.3f} to {(column + 1) * window_x:.3f}, "
            f"{row * window_y:.3f} to {(row + 1) * window_y:.3f} um)")


def locate(path):
    """Window of a clip, from the centre of its vias, which must lie near a window's centre."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{path} has top cell {', '.join(tops) or 'none'}, not {args.top}")
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in VIA_LAYERS and info.datatype == 0:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                box += region.bbox().to_dtype(layout.dbu)
    if box.empty():
        fail(f"{path} holds no via to place it by")
    if box.width() > 2 * window_x or box.height() > 2 * window_y:
        fail(f"cannot place {path}: its vias span {box}, over two windows")
    centre = box.center()
    column, row = int(centre.x // window_x), int(centre.y // window_y)
    if not (0 <= column < args.columns and 0 <= row < args.rows):
        fail(f"{path} lies off the die's grid at {centre}")
    offset_x = abs(centre.x - (column + 0.5) * window_x)
    offset_y = abs(centre.y - (row + 0.5) * window_y)
    if offset_x > 0.25 * window_x or offset_y > 0.25 * window_y:
        fail(f"cannot place {path}: its vias centre at ({centre.x:.3f}, {centre.y:.3f}), "
             f"{offset_x:.3f} and {offset_y:.3f} um off the nearest window's centre")
    return column, row


def read_report(run):
    """The drc check of a run: status, judged markers, and the windows it says it drew."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{run} has no report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the drc check of {path}: {error}")
    if not isinstance(check, dict) or "status" not in check:
        fail(f"{path} holds no drc result")
    drawn = None
    for note in check.get("notes", []):
        match = NOTE.search(note)
        if match:
            drawn = int(match.group(1)), int(match.group(2))
    if drawn is None:
        fail(f"{path}: no drc note says how many windows the deck ran on")
    violations = check.get("figures", {}).get("drc_violations", {}).get("value")
    if violations is None:
        fail(f"{path}: the drc check gives no drc_violations figure")
    return check["status"], violations, drawn, report.get("name", "?")


print(f"drc_windows: {args.top}, {args.width:.3f} x {args.height:.3f} um, {args.columns} x {args.rows} = "
      f"{total} windows of {window_x:.3f} x {window_y:.3f} um; windows of interest ({args.label}): {len(interest)}"
      + (f", rows {', '.join(str(row) for row in rows)}" if args.of_interest else ""))

checked = set()
problems = []
for run in args.runs:
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        fail(f"{run} holds no window clip of the deck")
    windows = [locate(path) for path in clips]
    if len(set(windows)) != len(windows):
        fail(f"{run} has {len(windows)} clips on {len(set(windows))} windows")
    if args.clips_only:
        state = "clips only, no report read"
    else:
        status, violations, (ran, of), design = read_report(run)
        if of != total:
            fail(f"{run}: the deck's grid has {of} windows, not the {total} given")
        if ran != len(windows):
            fail(f"{run}: the drc note names {ran} windows and the run holds {len(windows)} clips")
        state = f"{design}, drc {status}, {violations} judged markers"
        if status != "pass" or violations != 0:
            problems.append(f"{run}: drc {status}, {violations} judged markers")
        checked |= set(windows)
    found = sorted(set(windows) & interest)
    print(f"drc_windows: {run}: {len(windows)} windows ({state}), {len(found)} of interest: "
          + ", ".join(name(window) for window in sorted(windows, key=lambda w: (w[1], w[0]))))
    if args.clips_only:
        checked |= set(windows)

missed = sorted(interest - checked, key=lambda w: (w[1], w[0]))
print(f"drc_windows: {len(checked & interest)} of {len(interest)} windows of interest checked in {len(args.runs)} runs"
      + (" (clips only)" if args.clips_only else ""))
print("drc_windows: never checked: " + (", ".join(name(window) for window in missed) or "none"))
for problem in problems:
    print(f"drc_windows: FAIL {problem}")
if problems or missed:
    sys.exit(1)
print(f"drc_windows: every window of interest checked, with no judged marker")
