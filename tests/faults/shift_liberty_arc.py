#!/usr/bin/env python3
# Shift the delay arcs of one Liberty pin

import argparse
import re
import sys


def shift_numbers(text, shift):
    """Add shift to every number inside the quotes of a values line."""
    def shift_quoted(match):
        numbers = [float(value) + shift for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:g}" for value in numbers) + '"'
    return re.sub(r'"([^"]*)"', shift_quoted, text)


def main():
    parser = argparse.ArgumentParser(description="Add a delay to every cell_rise and cell_fall table of one output pin, in place")
    parser.add_argument("liberty")
    parser.add_argument("--pin", default="dout_valid[0]")
    parser.add_argument("--shift", type=float, default=-30.0, help="in the library's time unit")
    arguments = parser.parse_args()

    with open(arguments.liberty) as stream:
        lines = stream.read().splitlines(keepends=True)

    # Walk the pin's group and the delay tables inside it
    pin_start = f'pin("{arguments.pin}")'
    depth = 0
    in_pin = False
    in_table = False
    tables = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not in_pin:
            if stripped.startswith(pin_start):
                in_pin = True
            else:
                continue
        if re.match(r"(cell_rise|cell_fall)\s*\(", stripped):
            in_table = True
            tables += 1
        elif in_table and ("values" in line or stripped.startswith('"')):
            lines[index] = shift_numbers(line, arguments.shift)
        depth += line.count("{") - line.count("}")
        if in_table and "}" in line:
            in_table = False
        if depth == 0:
            break

    if tables == 0:
        print(f"shift: no delay table for pin {arguments.pin} in {arguments.liberty}", file=sys.stderr)
        return 1
    with open(arguments.liberty, "w") as stream:
        stream.writelines(lines)
    print(f"shift: {tables} delay tables of {arguments.pin} moved by {arguments.shift:g} in {arguments.liberty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
