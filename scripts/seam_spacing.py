"""Nearest distance across the seam between the shapes of the two copies of the pair.

A measurement, not a check: it prints, for each metal layer, the nearest distance between a
shape of copy 0 and a shape of copy 1 within a band around the seam, leaving out the pairs of
shapes that touch (the bus pins on M5 and the supply straps on M9, which join at the seam), and
counts those joins. The deck judges the spacing in the windows that it checks.
Usage: seam_spacing.py PAIR.gds
"""

import sys

import klayout.db as db

BAND = 1.0
REACH = 0.5
METALS = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70), ("M8", 80),
          ("M9", 90)]


def main(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    copies = sorted(top.each_inst(), key=lambda inst: inst.dcplx_trans.disp.y)
    if top.name != "rsmp_pair" or len(copies) != 2:
        sys.exit(f"seam_spacing: {path} holds {top.name} with {len(copies)} instances, not the pair of two copies")
    for inst in copies:
        print(f"seam_spacing: copy {inst.cell.name} at {inst.dcplx_trans}")

    # Take the seam at the upper copy's origin
    seam_y = copies[1].dcplx_trans.disp.y
    print(f"seam_spacing: seam at y = {seam_y:.3f} um")
    band = db.Region(db.Box(db.DBox(top.dbbox().left, seam_y - BAND, top.dbbox().right, seam_y + BAND).to_itype(dbu)))
    for name, number in METALS:
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"seam_spacing: no layer {number}/0 ({name}) in {path}")
        regions = []
        for inst in copies:
            region = db.Region(inst.cell.begin_shapes_rec(index))
            region.transform(inst.trans)
            regions.append((region & band).merged())
        south, north = regions
        joins = south.interacting(north).count()
        nearest = None
        for near, far in ((south.not_interacting(north), north), (north.not_interacting(south), south)):
            for pair in near.separation_check(far, int(round(REACH / dbu))).each():
                centre = pair.bbox().center()
                # The smallest distance, and of equal ones the south-western, so that runs agree
                candidate = (pair.distance(), centre.x, centre.y)
                if nearest is None or candidate < nearest:
                    nearest = candidate
        if nearest is None:
            text = f"no shapes of the two copies within {REACH} um of each other"
        else:
            text = f"nearest {nearest[0] * dbu:.3f} um at ({nearest[1] * dbu:.3f}, {nearest[2] * dbu:.3f})"
        print(f"seam_spacing: {name}: {text}; {joins} shapes of copy 0 touch copy 1")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
