#!/usr/bin/env python3
# Move an SRAM off the M4 tracks

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move one SRAM of a placed DEF by half an M4 track pitch toward the middle of the die, in place")
    parser.add_argument("def_file")
    parser.add_argument("--master", default="fakeregfile_32x46")
    parser.add_argument("--index", type=int, default=1, help="which SRAM of the DEF, in the order of COMPONENTS")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.read().splitlines(keepends=True)

    # Read the die and the M4 track pitch
    die_height = None
    pitch = None
    for line in lines:
        die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if die:
            die_height = int(die.group(4)) - int(die.group(2))
        track = re.match(r"TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER M4 ;", line)
        if track:
            pitch = int(track.group(1))
        if line.startswith("COMPONENTS"):
            break
    if die_height is None or pitch is None:
        print(f"move: no die area or M4 tracks in {arguments.def_file}", file=sys.stderr)
        return 1

    # Find the SRAM and move it half a pitch toward the middle of the die
    pattern = re.compile(r"^(\s*- (\S+) " + re.escape(arguments.master) + r" .*\+ (?:FIXED|PLACED) \( (-?\d+) )(-?\d+)( \) \S+ .*)$", re.S)
    found = 0
    for index, line in enumerate(lines):
        placed = pattern.match(line)
        if not placed:
            continue
        if found < arguments.index:
            found += 1
            continue
        y = int(placed.group(4))
        step = pitch // 2 if y < die_height // 2 else -(pitch // 2)
        lines[index] = f"{placed.group(1)}{y + step}{placed.group(5)}"
        with open(arguments.def_file, "w") as stream:
            stream.writelines(lines)
        print(f"move: {placed.group(2)} from y {y} to {y + step} (M4 pitch {pitch}) in {arguments.def_file}")
        return 0

    print(f"move: fewer than {arguments.index + 1} {arguments.master} in {arguments.def_file}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
