#!/usr/bin/env python3
"""Power of release 1.1 and of rsmp_lp over the windows of the locked testbench."""

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

LEVELS = [
    ("eco", "release 1.1"),
    ("lp", "rsmp_lp"),
]

# Window, what it covers, and whether rsmp_lp is held to release 1.1's power there
WINDOWS = [
    ("workload", "throughput window of the sustained workload", False),
    ("round_robin", "round robin of 32 channel slots, channels 0 to 27 enabled", True),
    ("tone", "tone on three channels in turn", True),
    ("one_in_four", "one slot in four on random channels", False),
]

BANKS = 9
SRAM = "gen_bank[{bank}].u_bank.u_sram.u_macro"
GATES = {
    "read": "gen_bank[{bank}].u_bank.u_sram_read_clock_gate.u_icg",
    "write": "gen_bank[{bank}].u_bank.u_sram_write_clock_gate.u_icg",
}

# SRAM view: energy of each rising and each falling edge on rclk and on wclk, and the pins' load
EDGE_ENERGY_J = 1.345e-12
CLOCK_PIN_F = 25e-15
CLOCK_PINS = {"read": "rclk", "write": "wclk"}

# SRAM view: energy of each edge on ren_in and on wen_in, which the SRAM's internal power also holds
ENABLE_ENERGY_J = 0.013e-12

SUPPLY_V = 0.63

MARGIN_PERCENT = 1.0

# An ungated SRAM must read as two open pins, and the two ways of counting a bank's open pins must
# agree, within this share of a cycle
TOLERANCE = 0.005

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
WINDOW_NOTE = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns")

METHOD = """\
Open fraction: the share of sclk cycles in which a gate passes a clock edge to its SRAM pin.
Each gate drives one SRAM clock pin and nothing else, so its switching power in
power/instances.tsv is C x V^2 x f x (open fraction), with C the pin's 25 fF (SRAM view) plus
the wire of the gate's output net in the run's own extraction (parasitics/SS.spef), V = 0.63 V
at SS and f the sclk frequency. As a cross-check, the SRAM's internal power divided by
2 x 1.345 pJ a cycle counts both clock pins' open fractions together (release 1.1's ungated
SRAMs read 2.000), plus at most 0.010 for the 0.013 pJ edges of ren_in and wen_in; the
'SRAM count' column gives it and must lie between the gates' sum and that sum plus 0.010,
within 0.005. SRAM figures are the instance's own power, without the 2 mW a SRAM that the
sign-off power adds, and rest on the kit's placeholder SRAM view, so they are estimates."""

failures = []
lines = []


def emit(text=""):
    lines.append(text)
    print(text, flush=True)


def fail(message):
    failures.append(message)
    emit(f"FAIL {message}")


def progress(message):
    print(f"power_table: {message}", file=sys.stderr, flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
        return None


def sclk_period_ns(root):
    limits = read_toml(root / "signoff/rsmp.limits.toml")
    if limits is None:
        return None
    for clock in limits.get("timing", {}).get("clock", []):
        if "sclk" in clock.get("name", []) and "func" in clock.get("modes", []):
            return float(clock["period_ns"])
    fail("signoff/rsmp.limits.toml: no sclk period in mode func")
    return None


def read_instances(path, wanted):
    rows = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"{path}: {error}")
        return None
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: header {header} is not {HEADER}")
            return None
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError(f"{len(fields)} fields")
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) and value >= 0.0 for value in values):
                    raise ValueError("a figure is negative or not finite")
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line ({error}): {line.strip()[:120]}")
                return None
            if fields[0] in wanted:
                rows[fields[0]] = dict(zip(HEADER[2:], values), cell=fields[1])
    for name in sorted(wanted - rows.keys()):
        fail(f"{path}: no row for {name}")
    return rows


def read_gate_wires(path):
    """Wire capacitance of each SRAM clock gate's output net, checked to reach one SRAM clock pin alone."""
    gate_names = {gate.format(bank=bank): (bank, kind) for kind, gate in GATES.items() for bank in range(BANKS)}
    names = {}
    wires = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"{path}: {error}")
        return None
    with handle:
        net_cap = None
        connections = []
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if fields:
                    in_map = False
            if line.startswith("*D_NET"):
                net_cap = float(line.split()[2])
                connections = []
            elif line.startswith("*I ") and net_cap is not None:
                pin = line.split()[1]
                instance, _, port = pin.rpartition(":")
                connections.append((names.get(instance, instance), port))
            elif line.startswith("*CAP") and net_cap is not None:
                for instance, port in connections:
                    if port == "GCLK" and instance in gate_names:
                        bank, kind = gate_names[instance]
                        others = [item for item in connections if item != (instance, port)]
                        expected = [(SRAM.format(bank=bank), CLOCK_PINS[kind])]
                        if others != expected:
                            fail(f"{path}: {instance}.GCLK drives {others}, not {expected} alone")
                        wires[instance] = net_cap * 1e-12
                net_cap = None
    for name in sorted(set(gate_names) - wires.keys()):
        fail(f"{path}: no extracted net on {name}.GCLK")
    if len(wires) != len(gate_names):
        return None
    return wires


def read_run(root, base, level, window, period_ns):
    config_path = root / f"signoff/power/{level}_{window}.toml"
    level_path = root / f"signoff/power/{level}_level.toml"
    folder = base / f"power-{level}-{window}"
    progress(f"reading {folder}")
    config = read_toml(config_path)
    level_config = read_toml(level_path)
    if config is None or level_config is None:
        return None
    power = config.get("power", {})
    workload = power.get("workload")
    from_ns = power.get("from_ns")
    to_ns = power.get("to_ns")
    def_path = level_config.get("files", {}).get("def")
    if workload is None or from_ns is None or to_ns is None or def_path is None:
        fail(f"{config_path}: workload, from_ns, to_ns or the level's DEF is not set")
        return None

    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"{folder}/report.json: {error}")
        return None
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{folder}/report.json: the power check did not run")
        return None
    if check.get("status") != "pass":
        fail(f"{folder}/report.json: power check is {check.get('status')!r}, not pass")
    figures = report.get("figures", {})
    power_mw = figures.get("power_mw")
    if not isinstance(power_mw, (int, float)):
        fail(f"{folder}/report.json: no power_mw figure")
        return None

    # Make sure the run is the one that the configuration asks for
    total_text = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    if f"on the run {workload}," not in total_text:
        fail(f"{folder}/report.json: the total is not on the run {workload} ({total_text!r})")
    window_found = None
    for note in check.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            window_found = (float(match.group(1)), float(match.group(2)))
    if window_found != (float(from_ns), float(to_ns)):
        fail(f"{folder}/report.json: activity window {window_found} is not {from_ns} to {to_ns} ns")
    measured_def = report.get("inputs", {}).get(def_path)
    if measured_def is None:
        fail(f"{folder}/report.json: no checksum of {def_path} among its inputs")

    wanted = {SRAM.format(bank=bank) for bank in range(BANKS)}
    if level == "lp":
        wanted |= {gate.format(bank=bank) for gate in GATES.values() for bank in range(BANKS)}
    rows = read_instances(folder / "power/instances.tsv", wanted)
    if rows is None or len(rows) != len(wanted):
        return None

    wires = {}
    if level == "lp":
        wires = read_gate_wires(folder / "parasitics/SS.spef")
        if wires is None:
            return None

    cycle_s = period_ns * 1e-9
    banks = []
    for bank in range(BANKS):
        sram = rows[SRAM.format(bank=bank)]

        # Count open clock pins from the SRAM's internal power, two edges for each
        pin_count = sram["internal_w"] * cycle_s / EDGE_ENERGY_J / 2.0
        entry = {"sram_mw": sram["total_w"] * 1e3, "pin_count": pin_count}
        if level == "eco" and abs(pin_count - len(CLOCK_PINS)) > TOLERANCE * len(CLOCK_PINS):
            fail(f"{folder}: ungated SRAM of bank {bank} counts {pin_count:.4f} open clock pins, "
                 f"not {len(CLOCK_PINS)}, so its internal power is not its clock pins' alone")
        if level == "lp":
            for kind, gate in GATES.items():
                load_f = CLOCK_PIN_F + wires[gate.format(bank=bank)]
                entry[kind] = rows[gate.format(bank=bank)]["switching_w"] * cycle_s / (load_f * SUPPLY_V ** 2)
                if entry[kind] > 1.0 + TOLERANCE:
                    fail(f"{folder}: {kind} gate of bank {bank} is open in {entry[kind]:.4f} of the cycles")
            gates_sum = entry["read"] + entry["write"]
            enables_most = 2.0 * ENABLE_ENERGY_J / (2.0 * EDGE_ENERGY_J)
            if not gates_sum - TOLERANCE <= pin_count <= gates_sum + enables_most + TOLERANCE:
                fail(f"{folder}: bank {bank} gates are open {gates_sum:.4f} of a cycle together, but its SRAM "
                     f"counts {pin_count:.4f} open clock pins")
        banks.append(entry)

    return {
        "power_mw": float(power_mw),
        "workload": workload,
        "from_ns": float(from_ns),
        "to_ns": float(to_ns),
        "def_path": def_path,
        "def_sha": measured_def,
        "banks": banks,
    }


def cell(value, digits=2, width=9):
    if value is None:
        return "missing".rjust(width)
    return f"{value:{width}.{digits}f}"


def edge_span(from_ns, to_ns, period_ns):
    first = math.ceil(from_ns / period_ns + 0.5)
    last = math.floor(to_ns / period_ns + 0.5)
    return first, last


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="project root (default: the current folder)")
    parser.add_argument("--runs", default="build/signoff",
                        help="folder holding the power-LEVEL-WINDOW runs (default: build/signoff)")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()
    root = Path(args.root)
    base = Path(args.runs)
    if not base.is_absolute():
        base = root / base

    emit("Power of release 1.1 (rsmp_eco) and of rsmp_lp over the windows of the locked testbench, SS")
    emit()
    period_ns = sclk_period_ns(root)
    if period_ns is None:
        return finish(args)

    # Read every run, so that the table shows all that is there
    runs = {}
    for window, _, _ in WINDOWS:
        for level, _ in LEVELS:
            runs[level, window] = read_run(root, base, level, window, period_ns)

    # Check that each release's runs measured one layout, and that it is the current one
    emit()
    for level, label in LEVELS:
        measured = {run["def_sha"] for (run_level, _), run in runs.items() if run_level == level and run}
        paths = {run["def_path"] for (run_level, _), run in runs.items() if run_level == level and run}
        if len(measured) != 1 or len(paths) != 1 or None in measured:
            fail(f"{label}: its runs do not name one measured layout")
            continue
        path = paths.pop()
        sha = measured.pop()
        emit(f"{label}: {path} sha256 {sha}")
        try:
            current = sha256(root / path)
        except OSError as error:
            fail(f"{label}: {error}")
            continue
        if current != sha:
            fail(f"{label}: {path} is now {current}, not the layout that the runs measured")

    for window, title, judged in WINDOWS:
        eco = runs["eco", window]
        lp = runs["lp", window]
        emit()
        reference = eco or lp
        if reference:
            first, last = edge_span(reference["from_ns"], reference["to_ns"], period_ns)
            emit(f"{window}: {title}; run {reference['workload']}, {reference['from_ns']:g} to "
                 f"{reference['to_ns']:g} ns (sclk edges {first} to {last})")
        else:
            emit(f"{window}: {title}")
        if eco and lp and (eco["workload"], eco["from_ns"], eco["to_ns"]) != (lp["workload"], lp["from_ns"], lp["to_ns"]):
            fail(f"{window}: the two releases are measured on different runs or windows")

        eco_mw = eco["power_mw"] if eco else None
        lp_mw = lp["power_mw"] if lp else None
        difference = lp_mw - eco_mw if eco and lp else None
        percent = 100.0 * difference / eco_mw if eco and lp else None
        emit(f"  power_mw    release 1.1 {cell(eco_mw)}   rsmp_lp {cell(lp_mw)}   "
             f"difference {cell(difference, width=8)} mW {cell(percent, width=7)} %")
        emit("  bank   SRAM mW, release 1.1   SRAM mW, rsmp_lp   read open   write open   SRAM count")
        for bank in range(BANKS):
            eco_bank = eco["banks"][bank] if eco else {}
            lp_bank = lp["banks"][bank] if lp else {}
            emit(f"  {bank:4d}   {cell(eco_bank.get('sram_mw'), 3, 20)}   {cell(lp_bank.get('sram_mw'), 3, 16)}   "
                 f"{cell(lp_bank.get('read'), 3)}   {cell(lp_bank.get('write'), 3, 10)}   "
                 f"{cell(lp_bank.get('pin_count'), 3, 10)}")
        if judged:
            if percent is None:
                fail(f"{window}: no comparison, a figure is missing")
            elif percent > MARGIN_PERCENT:
                fail(f"{window}: rsmp_lp draws {lp_mw:.2f} mW, {percent:+.2f} % against release 1.1's "
                     f"{eco_mw:.2f} mW, over the {MARGIN_PERCENT:g} % allowed")
            else:
                emit(f"PASS {window}: rsmp_lp {percent:+.2f} % against release 1.1, at most +{MARGIN_PERCENT:g} %")

    emit()
    emit(METHOD)
    return finish(args)


def finish(args):
    emit()
    if failures:
        emit(f"power table: FAIL, {len(failures)} problem(s)")
    else:
        emit("power table: PASS")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
