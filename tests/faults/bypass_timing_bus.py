#!/usr/bin/env python3
# Feed a north timing bus pin from its south pin

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Drive one north timing bus port from the buffer of its south port, "
                                     "skipping the bus register, in a netlist in place")
    parser.add_argument("netlist")
    parser.add_argument("--port", default="tbus_n_sync")
    arguments = parser.parse_args()
    south = arguments.port.replace("tbus_n_", "tbus_s_")

    with open(arguments.netlist) as stream:
        text = stream.read()

    # Find the cell that drives the north port and the buffer that takes the south port
    statements = text.split(";")
    driver = None
    receiver = None
    for index, statement in enumerate(statements):
        if re.search(r"\.Y\(" + re.escape(arguments.port) + r"\)", statement):
            driver = index
        if re.search(r"\.A\(" + re.escape(south) + r"\)", statement):
            receiver = index
    if driver is None or receiver is None:
        print(f"bypass: no buffer on {arguments.port} or {south} in {arguments.netlist}", file=sys.stderr)
        return 1
    south_net = re.search(r"\.Y\(([^)]+)\)", statements[receiver]).group(1)
    north_input = re.search(r"\.A\(([^)]+)\)", statements[driver])
    if north_input is None:
        print(f"bypass: the driver of {arguments.port} has no input A in {arguments.netlist}", file=sys.stderr)
        return 1

    # Reconnect the north buffer's input to the south buffer's output
    statements[driver] = statements[driver].replace(north_input.group(0), f".A({south_net})")
    with open(arguments.netlist, "w") as stream:
        stream.write(";".join(statements))
    instance = statements[driver].split()[1]
    print(f"bypass: {instance} on {arguments.port} now takes {south_net} from {south}"
          f" instead of {north_input.group(1)} in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
