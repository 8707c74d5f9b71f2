#!/usr/bin/env python3
# Move the die outline of a DEF

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Widen the die of a DEF by some rows' height and lower it as much, in place")
    parser.add_argument("def_file")
    parser.add_argument("--step", type=int, default=540, help="database units added to the width and taken from the height")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        text = stream.read()

    # Change the corner of the die area, keeping its origin
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        print(f"move: no DIEAREA in {arguments.def_file}", file=sys.stderr)
        return 1
    width = int(die.group(3)) + arguments.step
    height = int(die.group(4)) - arguments.step
    moved = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {width} {height} ) ;"
    with open(arguments.def_file, "w") as stream:
        stream.write(text[:die.start()] + moved + text[die.end():])
    print(f"move: die of {arguments.def_file} from ( {die.group(3)} {die.group(4)} ) to ( {width} {height} )")
    return 0


if __name__ == "__main__":
    sys.exit(main())
