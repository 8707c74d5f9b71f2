#!/usr/bin/env python3
"""Connections of the pair's copies, netlist against RTL"""

import re
import sys

USAGE = "usage: pair_netlist.py RTL NETLIST [NETLIST ...]"


def instances(text):
    # Each rsmp instance with its pin connections as written
    found = {}
    for name, body in re.findall(r"\brsmp\s+(\w+)\s*\((.*?)\);", text, re.S):
        found[name] = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body.strip(), re.S))
    return found


def widths(text):
    # Declared widths of the RTL's ports and nets
    sizes = {}
    for high, low, name in re.findall(r"logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*[,;)\n]", text):
        sizes[name] = int(high) - int(low) + 1 if high else 1
    return sizes


def rtl_bits(expression, sizes):
    name = expression.strip()
    if name not in sizes:
        raise ValueError(f"net {name} is not declared in the RTL")
    if sizes[name] == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(sizes[name] - 1, -1, -1)]


def netlist_bits(expression):
    expression = re.sub(r"\s+", "", expression)
    if expression.startswith("{"):
        return expression[1:-1].split(",")
    return [expression]


def main():
    if len(sys.argv) < 3:
        print(USAGE, file=sys.stderr)
        return 2
    rtl_text = re.sub(r"//[^\n]*", "", open(sys.argv[1]).read())
    sizes = widths(rtl_text)
    reference = instances(rtl_text)
    if sorted(reference) != ["u_copy0", "u_copy1"]:
        print(f"pair netlist: FAIL the RTL holds the copies {sorted(reference)}, not u_copy0 and u_copy1")
        return 1
    failures = 0
    for path in sys.argv[2:]:
        netlist = instances(open(path).read())
        misses = []
        if sorted(netlist) != sorted(reference):
            misses.append(f"copies {sorted(netlist)}")
        bits = 0
        for copy, pins in reference.items():
            placed = netlist.get(copy, {})
            for pin in sorted(set(pins) | set(placed)):
                if pin not in pins or pin not in placed:
                    misses.append(f"{copy}/{pin} is in one of the two alone")
                    continue
                expected = rtl_bits(pins[pin], sizes)
                found = netlist_bits(placed[pin])
                # A bus of the seam may keep its name as a single wire per bit
                found = [name.replace("\\", "") for name in found]
                bits += len(expected)
                if found != expected:
                    misses.append(f"{copy}/{pin}: {found[:3]} where the RTL has {expected[:3]}")
        status = "FAIL" if misses or not bits else "PASS"
        print(f"pair netlist: {status} {path}: {bits} pin bits of the copies, {len(misses)} differ from the RTL")
        for miss in misses[:5]:
            print(f"  {miss}")
        failures += status == "FAIL"
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
