#!/usr/bin/env python3
# Join the leaves of the most loaded clock gate onto its net

import argparse
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def components(lines):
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
    """Return (first, last, name, connections) of every net in the NETS section."""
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
            head = re.split(r"\s\+\s", "".join(lines[start:index + 1]), maxsplit=1)[0]
            statements.append((start, index, lines[start].split()[1], CONNECTION.findall(head)))
            start = None
    return statements


def main():
    parser = argparse.ArgumentParser(description="Move the flip-flops behind the buffers of the clock gate with the most of them onto the gate's net, in place")
    parser.add_argument("def_file")
    parser.add_argument("--gates", default=r"^ICG", help="masters of the clock gates")
    parser.add_argument("--buffers", default=r"^BUF", help="masters of the leaf buffers")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.read().splitlines(keepends=True)

    # Find the gate whose net drives only buffers with the most sinks behind them
    master = components(lines)
    statements = net_statements(lines)
    by_driver = {}
    for statement in statements:
        for instance, pin in statement[3]:
            if re.match(arguments.buffers, master.get(instance, "")) and pin == "Y":
                by_driver[instance] = statement
    best = None
    for first, last, name, connections in statements:
        gate = [instance for instance, pin in connections if pin == "GCLK" and re.match(arguments.gates, master.get(instance, ""))]
        buffers = [instance for instance, pin in connections if pin == "A" and instance in by_driver]
        if not gate or len(buffers) < 2:
            continue
        sinks = sum(len(by_driver[buffer][3]) - 1 for buffer in buffers)
        if best is None or sinks > best[0]:
            best = (sinks, first, name, gate[0], buffers)
    if best is None:
        print(f"join: no clock gate drives two or more leaf buffers in {arguments.def_file}", file=sys.stderr)
        return 1

    # Cut the flip-flops off the buffers' nets and join them to the gate's net
    sinks, first, name, gate, buffers = best
    moved = []
    for buffer in buffers:
        leaf_first, leaf_last, leaf_name, leaf_connections = by_driver[buffer]
        for instance, pin in leaf_connections:
            if instance == buffer:
                continue
            connection = f"( {instance} {pin} )"
            for index in range(leaf_first, leaf_last + 1):
                if connection in lines[index]:
                    lines[index] = lines[index].replace(connection + " ", "", 1).replace(connection, "", 1)
                    break
            moved.append(connection)
    joined = f"- {name} "
    lines[first] = lines[first].replace(joined, joined + " ".join(moved) + " ", 1)
    with open(arguments.def_file, "w") as stream:
        stream.writelines(lines)
    print(f"join: {len(moved)} flip-flops behind {len(buffers)} buffers moved onto {name} of {gate} in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
