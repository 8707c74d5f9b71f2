#!/usr/bin/env python3
# Swap the clock tree buffers to RVT

import argparse
import re
import sys


def clock_drivers(lines):
    """Return the instances that drive a net marked USE CLOCK."""
    drivers = set()
    in_nets = False
    head = None
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            head = stripped
        elif head is not None and not stripped.startswith(("+", "NEW")):
            head += " " + stripped
        elif head is not None:
            if "USE CLOCK" in head + stripped:
                drivers.update(inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if pin == "Y")
            head = None
    return drivers


def main():
    parser = argparse.ArgumentParser(description="Give every buffer and inverter of the clock trees in a DEF its RVT master, in place")
    parser.add_argument("def_file")
    parser.add_argument("--cells", default=r"^(BUF|INV)", help="masters that are swapped")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.read().splitlines(keepends=True)

    # Swap the masters of the tree's buffers in COMPONENTS
    drivers = clock_drivers(lines)
    cells = re.compile(arguments.cells)
    component = re.compile(r"^(\s*- (\S+) )(\S+)_ASAP7_75t_L( .*)$", re.S)
    swapped = 0
    for index, line in enumerate(lines):
        if line.startswith("END COMPONENTS"):
            break
        cell = component.match(line)
        if cell and cell.group(2) in drivers and cells.match(cell.group(3)):
            lines[index] = f"{cell.group(1)}{cell.group(3)}_ASAP7_75t_R{cell.group(4)}"
            swapped += 1

    if swapped == 0:
        print(f"rvt: no LVT clock buffer in {arguments.def_file}", file=sys.stderr)
        return 1
    with open(arguments.def_file, "w") as stream:
        stream.writelines(lines)
    print(f"rvt: {swapped} of {len(drivers)} clock net drivers swapped to RVT in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
