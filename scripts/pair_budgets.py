#!/usr/bin/env python3
"""Port budgets of a pair against its copies' clock arrival"""

import fnmatch
import glob
import os
import re
import sys
import tomllib

USAGE = "usage: pair_budgets.py CONFIG RUN_DIR ARRIVAL_DIR"
TOLERANCE_NS = 0.0005


def entry_for(entries, key, port, mode):
    # The first entry that names the port in this mode and gives the key binds
    for entry in entries:
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        if any(fnmatch.fnmatchcase(port, name) for name in entry["name"]):
            return entry
    return None


def read_constraints(path):
    # Clock periods and port delays in ns, as the timer wrote them back
    text = open(path).read().replace("\\\n", " ")
    periods = {}
    delays = {}
    for line in text.splitlines():
        line = line.strip()
        clock = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        delay = re.match(r"set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] "
                         r"-(min|max)(?: -add_delay)? \[get_ports \{(\S+)\}\]$", line)
        if not delay:
            raise ValueError(f"unparsed line in {path}: {line}")
        direction, value, clock, bound, port = delay.groups()
        delays.setdefault((direction, port, clock), {})[bound] = float(value)
    return periods, delays


def main():
    if len(sys.argv) != 4:
        print(USAGE, file=sys.stderr)
        return 2
    config, run_dir, arrival_dir = sys.argv[1:]
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    entries = settings.get("timing", {}).get("port", [])
    modes = [mode["name"] for mode in settings.get("mode", [])]
    failures = 0
    if not entries or not modes:
        print(f"pair budgets: FAIL {config} lists no [[timing.port]] or no [[mode]]")
        return 1

    for mode in modes:
        corners = sorted(os.path.basename(os.path.dirname(path))
                         for path in glob.glob(os.path.join(run_dir, "timing", mode, "*", "effective.sdc")))
        if not corners:
            print(f"pair budgets: FAIL no constraints of mode {mode} in {run_dir}/timing")
            failures += 1
            continue
        for corner in corners:
            arrival_file = os.path.join(arrival_dir, f"clock_arrival_{corner}.tcl")
            if not os.path.isfile(arrival_file):
                print(f"pair budgets: FAIL no clock arrival for {corner} in {arrival_dir}")
                failures += 1
                continue
            arrivals = {name: float(value) / 1000.0 for name, value in
                        re.findall(r"set clock_arrival\((\w+)\) (-?[0-9.]+)", open(arrival_file).read())}
            try:
                periods, delays = read_constraints(os.path.join(run_dir, "timing", mode, corner, "effective.sdc"))
            except ValueError as error:
                print(f"pair budgets: FAIL {error}")
                failures += 1
                continue

            # Compare each port's delays, counted from its copy's mean arrival, with its budget
            checked = 0
            misses = []
            for (direction, port, clock), bounds in sorted(delays.items()):
                if clock not in arrivals or clock not in periods or set(bounds) != {"min", "max"}:
                    misses.append(f"{port}: clock {clock} or a bound of its {direction} delay is missing")
                    continue
                shift = -arrivals[clock] if direction == "input" else arrivals[clock]
                low, high = bounds["min"] + shift, bounds["max"] + shift
                entry = entry_for(entries, f"{direction}_ns", port, mode)
                if entry:
                    limit = entry[f"{direction}_ns"]
                else:
                    entry = entry_for(entries, f"{direction}_pct", port, mode)
                    if not entry:
                        misses.append(f"{port}: no budget names it")
                        continue
                    limit = [share * periods[clock] / 100.0 for share in entry[f"{direction}_pct"]]
                checked += 1
                if low > limit[0] + TOLERANCE_NS or high < limit[1] - TOLERANCE_NS:
                    misses.append(f"{port}: [{low:.4f}, {high:.4f}] ns from the mean {clock} arrival, "
                                  f"budget [{limit[0]:.4f}, {limit[1]:.4f}]")
            status = "FAIL" if misses or not checked else "PASS"
            print(f"pair budgets: {status} {mode} {corner}: {checked} port delays against the copies' mean "
                  f"arrival (sclk {arrivals.get('sclk', 0) * 1000:.2f} ps, hclk {arrivals.get('hclk', 0) * 1000:.2f} ps), "
                  f"{len(misses)} misses")
            for miss in misses[:5]:
                print(f"  {miss}")
            failures += status == "FAIL"
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
