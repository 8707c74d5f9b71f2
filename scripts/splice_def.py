#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re
import sys


def log(message):
    print(f"splice_def: {message}", flush=True)


def sections(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        raise SystemExit(f"splice_def: no {name} section")
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.lstrip().startswith("- ") and current is None:
            name = line.split()[1]
            current = [name, index]
        if current is not None and line.rstrip().endswith(";"):
            found[current[0]] = (current[1], index + 1)
            order.append(current[0])
            current = None
    if current is not None:
        raise SystemExit(f"splice_def: entry {current[0]} has no end")
    return found, order


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into a DEF")
    parser.add_argument("base", help="DEF that keeps every other net")
    parser.add_argument("routed", help="DEF whose routes of the named nets are taken")
    parser.add_argument("nets", help="file of the net names, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    base = open(arguments.base).read().splitlines(keepends=True)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    # DEF escapes brackets in names
    wanted = {re.sub(r"([\[\]])", r"\\\1", name): name for name in names}

    # Take the routed entries of the named nets
    start, end = sections(routed, "NETS")
    routed_nets, _ = entries(routed, start, end)
    pieces = {}
    for escaped, name in wanted.items():
        key = escaped if escaped in routed_nets else name
        if key not in routed_nets:
            raise SystemExit(f"splice_def: net {name} is not among the routed DEF's nets")
        first, last = routed_nets[key]
        piece = routed[first:last]
        if not any("+ ROUTED" in line for line in piece) and len(piece) > 0:
            log(f"net {name} has no routing in the routed DEF")
        pieces[key] = piece
    if len(routed_nets) != len(wanted):
        log(f"the routed DEF holds {len(routed_nets)} regular nets, {len(wanted)} named")

    # Add the via definitions that the router made
    start, end = sections(base, "VIAS")
    base_vias, _ = entries(base, start, end)
    routed_start, routed_end = sections(routed, "VIAS")
    routed_vias, routed_order = entries(routed, routed_start, routed_end)
    added_vias = []
    for via in routed_order:
        first, last = routed_vias[via]
        if via in base_vias:
            if base[base_vias[via][0]:base_vias[via][1]] != routed[first:last]:
                raise SystemExit(f"splice_def: via {via} differs between the two DEFs")
            continue
        added_vias.extend(routed[first:last])
    output = base[:end] + added_vias + base[end:]
    if added_vias:
        count = len(base_vias) + len([via for via in routed_order if via not in base_vias])
        output[start] = f"VIAS {count} ;\n"
    log(f"{len([via for via in routed_order if via not in base_vias])} via definitions added")

    # Replace the named nets' entries
    start, end = sections(output, "NETS")
    base_nets, _ = entries(output, start, end)
    replaced = 0
    result = output[:start + 1]
    index = start + 1
    spans = sorted((base_nets[key][0], base_nets[key][1], key) for key in pieces if key in base_nets)
    missing = [key for key in pieces if key not in base_nets]
    if missing:
        raise SystemExit(f"splice_def: net {missing[0]} is not among the base DEF's nets")
    for first, last, key in spans:
        result.extend(output[index:first])
        result.extend(pieces[key])
        index = last
        replaced += 1
    result.extend(output[index:])
    with open(arguments.output, "w") as handle:
        handle.writelines(result)
    log(f"{replaced} nets spliced into {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
