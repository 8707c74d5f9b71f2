#!/usr/bin/env python3
# Invert one scan output port

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Put an inverter between the last flip-flop of one scan chain "
                                     "and its scan_out port, in a netlist in place")
    parser.add_argument("netlist")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--cell", default="INVx1_ASAP7_75t_L")
    arguments = parser.parse_args()
    port = f"scan_out[{arguments.chain}]"
    wire = f"scan_out_{arguments.chain}_uninverted"
    instance = f"scan_out_{arguments.chain}_inverter"

    with open(arguments.netlist) as stream:
        text = stream.read()

    # Find the one cell pin or assignment that drives the port
    module_end = text.find("endmodule")
    pins = [match for match in re.finditer(r"\.(\w+)\(\s*" + re.escape(port) + r"\s*\)", text)
            if match.start() < module_end]
    assignments = [match for match in re.finditer(r"assign\s+" + re.escape(port) + r"\s*=", text)
                   if match.start() < module_end]
    if len(pins) + len(assignments) != 1:
        print(f"invert: {port} has {len(pins)} pin connections and {len(assignments)} assignments in "
              f"{arguments.netlist}, expected exactly one driver", file=sys.stderr)
        return 1
    if re.search(r"\b" + re.escape(wire) + r"\b|\b" + re.escape(instance) + r"\b", text):
        print(f"invert: {arguments.netlist} already holds {wire} or {instance}", file=sys.stderr)
        return 1
    declaration = re.search(r"^\s*output\s+\[\d+:\d+\]\s+scan_out\s*;\s*$", text, re.MULTILINE)
    if declaration is None or declaration.start() > module_end:
        print(f"invert: no scan_out declaration in the first module of {arguments.netlist}", file=sys.stderr)
        return 1

    # Move the driver onto a new wire and drive the port from it through the inverter
    if pins:
        match = pins[0]
        driver = f"pin {match.group(1)}"
        replacement = f".{match.group(1)}({wire})"
    else:
        match = assignments[0]
        driver = "an assignment"
        replacement = f"assign {wire} ="
    inverter = f" {arguments.cell} {instance} (.A({wire}),\n    .Y({port}));\n"
    text = (text[:declaration.end()] + f"\n wire {wire};" + text[declaration.end():match.start()]
            + replacement + text[match.end():])
    module_end = text.find("endmodule")
    text = text[:module_end] + inverter + text[module_end:]

    with open(arguments.netlist, "w") as stream:
        stream.write(text)
    print(f"invert: {instance} ({arguments.cell}) now drives {port} from {wire}, which {driver} drove before, "
          f"in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
