#!/usr/bin/env python3
# Add copies of cells

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Add unconnected copies of a share of the logic cells of a DEF at their places, in place")
    parser.add_argument("def_file")
    parser.add_argument("--share", type=float, default=8.0, help="percent of the logic cells to copy")
    parser.add_argument("--skip", default=r"^(FILLER|DECAP|TAPCELL|fakeregfile)", help="masters that are not logic cells")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.read().splitlines(keepends=True)

    # Copy every cell whose running share falls behind the target
    component = re.compile(r"^(\s*- )(\S+)( (\S+) .*)$", re.S)
    skip = re.compile(arguments.skip)
    header = None
    end = None
    logic_cells = 0
    copies = []
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            header = index
            continue
        if line.startswith("END COMPONENTS"):
            end = index
            break
        if header is None:
            continue
        cell = component.match(line)
        if not cell or skip.match(cell.group(4)):
            continue
        logic_cells += 1
        if 100.0 * len(copies) < arguments.share * logic_cells:
            copies.append(f"{cell.group(1)}fault_copy_{len(copies)}{cell.group(3)}")

    if header is None or end is None or not copies:
        print(f"copy: no logic cell in the COMPONENTS of {arguments.def_file}", file=sys.stderr)
        return 1

    # Insert the copies and count them in the section's header
    count = int(re.match(r"COMPONENTS (\d+) ;", lines[header]).group(1))
    lines[header] = f"COMPONENTS {count + len(copies)} ;\n"
    lines[end:end] = copies
    with open(arguments.def_file, "w") as stream:
        stream.writelines(lines)
    print(f"copy: {len(copies)} of {logic_cells} logic cells copied ({100.0 * len(copies) / logic_cells:.1f}%) in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
