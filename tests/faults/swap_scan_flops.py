#!/usr/bin/env python3
# Swap two scan flip-flops in a chain view

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Swap two flip-flops of one chain in a scan chain view, in place")
    parser.add_argument("view")
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    with open(arguments.view) as stream:
        lines = stream.read().splitlines(keepends=True)

    # Find the chain and swap the flip-flops a third and two thirds of the way along it
    for index, line in enumerate(lines):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] != str(arguments.chain):
            continue
        names = fields[4:-1]
        if len(names) < 2:
            print(f"swap: chain {arguments.chain} has fewer than two flip-flops", file=sys.stderr)
            return 1
        first = len(names) // 3
        second = max(2 * len(names) // 3, first + 1)
        names[first], names[second] = names[second], names[first]
        lines[index] = " ".join(fields[:4] + names + fields[-1:]) + "\n"
        with open(arguments.view, "w") as stream:
            stream.writelines(lines)
        print(f"swap: chain {arguments.chain}, swapped {names[second]} at position {first} with {names[first]}"
              f" at position {second} in {arguments.view}")
        return 0

    print(f"swap: no chain {arguments.chain} in {arguments.view}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
