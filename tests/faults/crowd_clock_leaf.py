#!/usr/bin/env python3
# Crowd one clock leaf

import argparse
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def masters(lines):
    """Return the master of every component."""
    found = {}
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        fields = line.split()
        if in_components and len(fields) >= 3 and fields[0] == "-":
            found[fields[1]] = fields[2]
    return found


def net_statements(lines):
    """Return (first, last, name) line ranges of every net in the NETS section."""
    statements = []
    in_nets = False
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        if start is None and line.lstrip().startswith("- "):
            start = index
        if start is not None and line.rstrip().endswith(";"):
            statements.append((start, index, lines[start].split()[1]))
            start = None
    return statements


def main():
    parser = argparse.ArgumentParser(description="Move the flip-flops of the most loaded clock leaves of a DEF onto one of them, in place")
    parser.add_argument("def_file")
    parser.add_argument("--pattern", default=r"^clknet_leaf_", help="leaf nets of the clock trees")
    parser.add_argument("--leaves", type=int, default=3, help="leaves whose flip-flops end on the first")
    parser.add_argument("--flops", default=r"^(SDF|DFF)", help="masters of the flip-flops")
    parser.add_argument("--pin", default="CLK", help="clock pin of the flip-flops")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.read().splitlines(keepends=True)

    # Rank the leaves by the flip-flops that they clock
    master = masters(lines)
    pattern = re.compile(arguments.pattern)
    flops = re.compile(arguments.flops)
    leaves = []
    for first, last, name in net_statements(lines):
        if not pattern.match(name):
            continue
        head = re.split(r"\s\+\s", "".join(lines[first:last + 1]), maxsplit=1)[0]
        sinks = [(instance, pin) for instance, pin in CONNECTION.findall(head)
                 if pin == arguments.pin and flops.match(master.get(instance, ""))]
        if sinks:
            leaves.append((len(sinks), first, last, name, sinks))
    leaves.sort(key=lambda leaf: -leaf[0])
    chosen = leaves[:arguments.leaves]
    if len(chosen) < 2:
        print(f"crowd: fewer than two leaves of {arguments.pattern} clock flip-flops in {arguments.def_file}", file=sys.stderr)
        return 1

    # Cut the flip-flops out of the other leaves and join them to the first
    _, target_first, _, target, target_sinks = chosen[0]
    moved = []
    for _, first, last, name, sinks in chosen[1:]:
        for instance, pin in sinks:
            connection = f"( {instance} {pin} )"
            for index in range(first, last + 1):
                if connection in lines[index]:
                    lines[index] = lines[index].replace(connection + " ", "", 1).replace(connection, "", 1)
                    break
            else:
                print(f"crowd: {connection} not found on {name}", file=sys.stderr)
                return 1
            moved.append(connection)
    joined = f"- {target} "
    lines[target_first] = lines[target_first].replace(joined, joined + " ".join(moved) + " ", 1)

    with open(arguments.def_file, "w") as stream:
        stream.writelines(lines)
    print(f"crowd: {len(moved)} flip-flops of {', '.join(leaf[3] for leaf in chosen[1:])} moved onto {target}, "
          f"which now clocks {len(target_sinks) + len(moved)} in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
