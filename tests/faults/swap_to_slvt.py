#!/usr/bin/env python3
# Swap cells to SLVT

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Give a share of the LVT cells of a DEF their SLVT masters, spread evenly, in place")
    parser.add_argument("def_file")
    parser.add_argument("--share", type=float, default=35.0, help="percent of the logic cells to swap")
    parser.add_argument("--skip", default=r"^(FILLER|DECAP|TAPCELL)", help="masters that are not logic cells")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.read().splitlines(keepends=True)

    # Swap every cell whose running share falls behind the target
    component = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_L( .*)$", re.S)
    skip = re.compile(arguments.skip)
    in_components = False
    logic_cells = 0
    swapped = 0
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        cell = component.match(line)
        if not cell or skip.match(cell.group(2)):
            continue
        logic_cells += 1
        if 100.0 * swapped < arguments.share * logic_cells:
            lines[index] = f"{cell.group(1)}{cell.group(2)}_ASAP7_75t_SL{cell.group(3)}"
            swapped += 1

    if swapped == 0:
        print(f"slvt: no LVT logic cell in {arguments.def_file}", file=sys.stderr)
        return 1
    with open(arguments.def_file, "w") as stream:
        stream.writelines(lines)
    print(f"slvt: {swapped} of {logic_cells} LVT cells swapped to SLVT ({100.0 * swapped / logic_cells:.1f}%) in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
