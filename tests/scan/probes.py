#!/usr/bin/env python3
# Scan chain probes

import argparse
import re
import sys

CELL_PATTERN = re.compile(r"^\s*(SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
REPORTED_NAMES = 5


def read_view(path):
    chains = {}
    faults = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 5 or not fields[0].isdigit() or not fields[3].isdigit():
                faults.append(f"line {number} of the view is not a chain line")
                continue
            chain = int(fields[0])
            length = int(fields[3])
            names = fields[4:-1]
            if fields[1] != f"scan_in[{chain}]" or fields[-1] != f"scan_out[{chain}]":
                faults.append(f"chain {chain} runs from {fields[1]} to {fields[-1]}, not scan_in[{chain}] to scan_out[{chain}]")
            if length != len(names):
                faults.append(f"chain {chain} gives length {length} and lists {len(names)} flip-flops")
            if chain in chains:
                faults.append(f"chain {chain} is listed twice")
            chains[chain] = (fields[2], names)
    if sorted(chains) != list(range(len(chains))):
        faults.append(f"the view's chains {sorted(chains)} are not numbered from 0 without gaps")
    return chains, faults


def read_scan_flops(path):
    flops = set()
    with open(path) as stream:
        for line in stream:
            match = CELL_PATTERN.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
    return flops


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain view against a netlist and write its probes")
    parser.add_argument("view")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--instance", default="rsmp_scan_tb.dut")
    arguments = parser.parse_args()

    chains, faults = read_view(arguments.view)
    if len(chains) != arguments.chains:
        faults.append(f"the view lists {len(chains)} chains, not {arguments.chains}")
    for fault in faults:
        print(f"scan: FAIL {fault}")
    if faults:
        return 1

    # Match the listed names with the netlist's scan flip-flops
    netlist_flops = read_scan_flops(arguments.netlist)
    listed = {}
    missing = []
    repeated = []
    for chain, (_, names) in sorted(chains.items()):
        for position, name in enumerate(names):
            if name in listed:
                repeated.append(f"{name} (chain {listed[name][0]} and chain {chain})")
            else:
                listed[name] = (chain, position)
            if name not in netlist_flops:
                missing.append(f"{name} (chain {chain} position {position})")
    unlisted = sorted(netlist_flops - set(listed))
    failed = 0
    if missing:
        print(f"scan: FAIL the view names {len(missing)} flip-flops that are not scan flip-flops of the netlist, "
              f"first {', '.join(missing[:REPORTED_NAMES])}")
        failed += 1
    else:
        print(f"scan: pass the view's {len(listed)} flip-flops are scan flip-flops of the netlist")
    if repeated:
        print(f"scan: FAIL the view lists {len(repeated)} flip-flops twice, first {', '.join(repeated[:REPORTED_NAMES])}")
        failed += 1
    if unlisted:
        print(f"scan: FAIL the view leaves out {len(unlisted)} scan flip-flops of the netlist, "
              f"first {', '.join(unlisted[:REPORTED_NAMES])}")
        failed += 1
    if not repeated and not unlisted:
        print(f"scan: pass the view lists each of the {len(netlist_flops)} scan flip-flops once")

    # Tie a probe to X where the netlist lacks the flip-flop, so that its chain fails in the simulation too
    longest = max(len(names) for _, names in chains.values())
    with open(arguments.output, "w") as stream:
        stream.write(f"// Scan chain probes, generated from {arguments.view}\n\n")
        stream.write("module rsmp_scan_probes;\n\n")
        stream.write(f"  localparam int CHAINS = {len(chains)};\n")
        stream.write(f"  localparam int LONGEST = {longest};\n\n")
        stream.write("  wire [LONGEST-1:0] stage[CHAINS];\n")
        stream.write("  string names[CHAINS][LONGEST];\n\n")
        for chain, (_, names) in sorted(chains.items()):
            stream.write(f"  // Chain {chain}\n")
            for position, name in enumerate(names):
                if name in netlist_flops:
                    source = f"{arguments.instance}.\\{name} .QN"
                else:
                    source = "1'bx"
                stream.write(f"  assign stage[{chain}][{position}] = {source};\n")
            if len(names) < longest:
                stream.write(f"  assign stage[{chain}][LONGEST-1:{len(names)}] = '0;\n")
            stream.write("\n")
        stream.write("  initial begin\n")
        for chain, (_, names) in sorted(chains.items()):
            for position, name in enumerate(names):
                stream.write(f'    names[{chain}][{position}] = "{name}";\n')
        stream.write("  end\n\n")
        stream.write("endmodule\n")
    print(f"scan: {len(listed)} probes of {len(chains)} chains in {arguments.output}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
