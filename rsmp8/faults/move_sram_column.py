#!/usr/bin/env python3
# Move an SRAM out of its column

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move one SRAM of a placed DEF west by a tenth of its width, in place")
    parser.add_argument("def_file")
    parser.add_argument("--master", default="fakeregfile_32x46")
    parser.add_argument("--index", type=int, default=7, help="which SRAM of the DEF, in the order of COMPONENTS")
    parser.add_argument("--step", type=int, default=1944, help="distance in database units, a multiple of the site width")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.read().splitlines(keepends=True)

    # Find the SRAM and move it west
    pattern = re.compile(r"^(\s*- (\S+) " + re.escape(arguments.master) + r" .*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \S+ .*)$", re.S)
    found = 0
    for index, line in enumerate(lines):
        placed = pattern.match(line)
        if not placed:
            continue
        if found < arguments.index:
            found += 1
            continue
        x = int(placed.group(3))
        lines[index] = f"{placed.group(1)}{x - arguments.step}{placed.group(4)}"
        with open(arguments.def_file, "w") as stream:
            stream.writelines(lines)
        print(f"move: {placed.group(2)} from x {x} to {x - arguments.step} in {arguments.def_file}")
        return 0

    print(f"move: fewer than {arguments.index + 1} {arguments.master} in {arguments.def_file}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
