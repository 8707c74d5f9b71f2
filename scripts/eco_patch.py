#!/usr/bin/env python3
# Functional ECO patch of a routed netlist

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

VECTOR_BITS = 65536
RARE_BITS = 16
MAX_CONE = 40000


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Liberty functions

def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^&|()']", text)


def parse_function(text):
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        node = terms[0]
        for term in terms[1:]:
            node = ("xor", [node, term])
        return node

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", [parse_unary()])
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            token = take()
            if token in ("0", "1"):
                node = ("const", int(token))
            else:
                node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    arguments = [evaluate(child, values, mask) for child in tree[1]]
    if kind == "not":
        return arguments[0] ^ mask
    result = arguments[0]
    for argument in arguments[1:]:
        if kind == "and":
            result &= argument
        elif kind == "or":
            result |= argument
        else:
            result ^= argument
    return result


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = {"inputs": [], "outputs": {}, "kind": "comb", "clocks": set(), "state": None}
            if re.search(r"clock_gating_integrated_cell", body):
                cell["kind"] = "icg"
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if ff and cell["kind"] == "comb":
                cell["kind"] = "ff"
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
                clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
                cell["state"] = (ff.group(1), ff.group(2), parse_function(next_state))
                cell["clocks"].add(clocked_on.strip())
            if re.search(r"\blatch\s*\(", body) and cell["kind"] == "comb":
                cell["kind"] = "latch"
            for pin_match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin_match.end():pin_match.end() + 4000]
                following = re.search(r"\b(?:pin|bus)\s*\(", chunk)
                if following:
                    chunk = chunk[:following.start()]
                pin = pin_match.group(1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk).group(1)
                if re.search(r"\bclock\s*:\s*\"?true", chunk):
                    cell["clocks"].add(pin)
                if direction == "input":
                    cell["inputs"].append(pin)
                else:
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                    cell["outputs"][pin] = parse_function(function.group(1)) if function else None
            if cell["kind"] == "comb" and any(tree is None for tree in cell["outputs"].values()):
                cell["kind"] = "macro"
            cells[name] = cell
    return cells


# Netlists

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    netlist = {"ports": {}, "ranges": {}, "insts": {}, "order": []}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            declaration = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [name.strip().lstrip("\\").strip() for name in declaration.group(4).split(",")]
            for name in names:
                if declaration.group(2) is not None:
                    netlist["ranges"][name] = (int(declaration.group(2)), int(declaration.group(3)))
                if head != "wire":
                    netlist["ports"][name] = head
            continue
        if head == "assign":
            raise ValueError(f"{path}: assign statements are not supported: {statement[:80]}")
        master, rest = statement.split(None, 1)
        if rest.startswith("\\"):
            name, rest = re.match(r"\\(\S+)\s*(.*)$", rest, re.S).groups()
        else:
            name, rest = re.match(r"(\S+?)\s*(\(.*)$", rest, re.S).groups()
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", rest):
            connections[pin] = expand(expression.strip(), netlist)
        netlist["insts"][name] = (master, connections)
        netlist["order"].append(name)
    return netlist


def net_bits(name, netlist):
    if name in netlist["ranges"]:
        high, low = netlist["ranges"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def expand(expression, netlist):
    if expression == "":
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_concat(expression[1:-1]):
            bits.extend(expand(item.strip(), netlist))
        return bits
    if re.fullmatch(r"\d+'[bB][01]+", expression):
        return [f"const{bit}" for bit in expression.split("'")[1][1:]]
    if expression.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", expression)
        name = match.group(1) + (match.group(2) or "")
        return [name] if match.group(2) else net_bits(match.group(1), netlist)
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+\])?", expression)
    if not match:
        raise ValueError(f"cannot read the connection {expression}")
    if match.group(2):
        return [match.group(1) + match.group(2)]
    return net_bits(match.group(1), netlist)


def split_concat(text):
    items, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current)
    return items


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


class Design:
    def __init__(self, netlist, cells, label):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        for name in netlist["order"]:
            master, connections = netlist["insts"][name]
            if master not in cells:
                raise ValueError(f"{label}: no Liberty view of {master} ({name})")
            cell = cells[master]
            pins = {}
            for pin, nets in connections.items():
                for bit_pin, net in pin_bits(pin, nets):
                    pins[bit_pin] = net
                    base = bit_pin.split("[")[0]
                    if base in cell["outputs"] or bit_pin in cell["outputs"]:
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
            self.pins[name] = pins
        self.inputs = [bit for port, kind in netlist["ports"].items() if kind == "input" for bit in net_bits(port, netlist)]
        self.outputs = [bit for port, kind in netlist["ports"].items() if kind == "output" for bit in net_bits(port, netlist)]
        self.clock_nets = set()

    def kind(self, inst):
        return self.cells[self.netlist["insts"][inst][0]]["kind"]

    def master(self, inst):
        return self.netlist["insts"][inst][0]

    def simulate(self, seeds, mask):
        values = {"const0": 0, "const1": mask}
        for port in self.inputs:
            values[port] = seeds.value(f"port:{port}")
        pending = {}
        ready = deque()
        for name in self.netlist["order"]:
            cell = self.cells[self.master(name)]
            if cell["kind"] == "comb":
                needed = [net for pin, net in self.pins[name].items() if pin in cell["inputs"]]
                pending[name] = len(set(needed))
                if pending[name] == 0:
                    ready.append(name)
                continue
            for pin, net in self.pins[name].items():
                base = pin.split("[")[0]
                if base not in cell["outputs"] and pin not in cell["outputs"]:
                    continue
                if cell["kind"] == "ff":
                    state, complement, next_state = cell["state"]
                    captured = seeds.value(f"reg:{name}")
                    variables = defaultdict(int)
                    variables.update({input_pin: 0 for input_pin in cell["inputs"]})
                    variables["D"] = captured
                    state_value = evaluate(next_state, variables, mask)
                    variables[state] = state_value
                    variables[complement] = state_value ^ mask
                    values[net] = evaluate(cell["outputs"][pin], variables, mask)
                else:
                    values[net] = seeds.value(f"out:{name}/{pin}")
        waiting = defaultdict(list)
        for name, count in pending.items():
            cell = self.cells[self.master(name)]
            for net in set(net for pin, net in self.pins[name].items() if pin in cell["inputs"]):
                waiting[net].append(name)
        known = set(values)
        for net in list(known):
            for name in waiting.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        for net in list(waiting):
            if net not in known and net not in self.driver:
                values[net] = 0
                known.add(net)
                for name in waiting[net]:
                    pending[name] -= 1
                    if pending[name] == 0:
                        ready.append(name)
        done = 0
        while ready:
            name = ready.popleft()
            done += 1
            cell = self.cells[self.master(name)]
            variables = {pin: values[net] for pin, net in self.pins[name].items() if pin in cell["inputs"]}
            for pin in cell["inputs"]:
                variables.setdefault(pin, 0)
            for pin, net in self.pins[name].items():
                if pin in cell["outputs"]:
                    values[net] = evaluate(cell["outputs"][pin], variables, mask)
                    if net not in known:
                        known.add(net)
                        for user in waiting.get(net, []):
                            pending[user] -= 1
                            if pending[user] == 0:
                                ready.append(user)
        if done != len(pending):
            raise ValueError(f"{self.label}: {len(pending) - done} gates are in a loop or undriven")
        self.values = values

    def endpoints(self):
        points = {}
        for name in self.netlist["order"]:
            cell = self.cells[self.master(name)]
            if cell["kind"] == "comb":
                continue
            for pin, net in self.pins[name].items():
                base = pin.split("[")[0]
                if base in cell["outputs"] or pin in cell["outputs"] or base in cell["clocks"]:
                    continue
                if cell["kind"] == "ff" and pin != "D":
                    continue
                if cell["kind"] == "icg" and pin != "ENA":
                    continue
                points[f"{name}/{pin}"] = net
        for port in self.outputs:
            points[f"port:{port}"] = port
        return points

    def mark_clock_nets(self):
        for name in self.netlist["order"]:
            cell = self.cells[self.master(name)]
            for pin, net in self.pins[name].items():
                if pin.split("[")[0] in cell["clocks"]:
                    self.clock_nets.add(net)
        grew = True
        while grew:
            grew = False
            for net in list(self.clock_nets):
                if net not in self.driver:
                    continue
                name, _ = self.driver[net]
                cell = self.cells[self.master(name)]
                if cell["kind"] != "comb":
                    continue
                for pin, input_net in self.pins[name].items():
                    if pin in cell["inputs"] and input_net not in self.clock_nets:
                        self.clock_nets.add(input_net)
                        grew = True


class Seeds:
    def __init__(self, seed, mask):
        self.random = random.Random(seed)
        self.mask = mask
        self.known = {}

    def value(self, key):
        if key not in self.known:
            self.known[key] = self.random.getrandbits(VECTOR_BITS) & self.mask
        return self.known[key]


# Proofs of candidate matches on the combined cones, with cut points shared by name

class Prover:
    def __init__(self, new, old, solver):
        self.new = new
        self.old = old
        self.solver = solver
        self.proofs = 0
        self.refuted = 0
        self.skipped = 0

    def cut_key(self, design, net):
        if net in ("const0", "const1"):
            return net
        if net in design.driver:
            name, pin = design.driver[net]
            kind = design.kind(name)
            if kind == "ff":
                return f"reg:{name}:{design.master(name)}:{pin}"
            if kind != "comb":
                return f"out:{name}/{pin}"
            return None
        return f"port:{net}" if net in design.inputs else "const0"

    def encode(self, design, top, prefix, clauses, variables, cuts):
        stack = [top]
        seen = set()
        gates = 0
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.cut_key(design, net)
            if key is not None:
                cuts[(prefix, net)] = key
                continue
            name, pin = design.driver[net]
            gates += 1
            if gates > MAX_CONE:
                return False
            cell = design.cells[design.master(name)]
            inputs = {input_pin: design.pins[name].get(input_pin, "const0") for input_pin in cell["inputs"]}
            output = self.variable(variables, (prefix, net))
            literal = self.tseitin(cell["outputs"][pin], inputs, prefix, clauses, variables)
            clauses.append([-output, literal])
            clauses.append([output, -literal])
            stack.extend(inputs.values())
        return True

    def variable(self, variables, key):
        if key not in variables:
            variables[key] = len(variables) + 1
        return variables[key]

    def tseitin(self, tree, inputs, prefix, clauses, variables):
        kind = tree[0]
        if kind == "var":
            return self.variable(variables, (prefix, inputs[tree[1]]))
        if kind == "const":
            literal = self.variable(variables, ("const", "one"))
            return literal if tree[1] else -literal
        children = [self.tseitin(child, inputs, prefix, clauses, variables) for child in tree[1]]
        if kind == "not":
            return -children[0]
        output = len(variables) + 1
        variables[("gate", output)] = output
        if kind == "and":
            for child in children:
                clauses.append([-output, child])
            clauses.append([output] + [-child for child in children])
        elif kind == "or":
            for child in children:
                clauses.append([output, -child])
            clauses.append([-output] + children)
        else:
            left = children[0]
            for right in children[1:]:
                result = len(variables) + 1
                variables[("gate", result)] = result
                clauses.extend([[-result, left, right], [-result, -left, -right],
                                [result, -left, right], [result, left, -right]])
                left = result
            clauses.extend([[-output, left], [output, -left]])
        return output

    def equal(self, new_net, old_net, inverted):
        clauses = []
        variables = {}
        cuts = {}
        clauses.append([self.variable(variables, ("const", "one"))])
        if not self.encode(self.new, new_net, "new", clauses, variables, cuts) or \
                not self.encode(self.old, old_net, "old", clauses, variables, cuts):
            self.skipped += 1
            return False
        # Tie the cut points of both designs together by their names
        shared = {}
        for (prefix, net), key in cuts.items():
            literal = self.variable(variables, (prefix, net))
            if key in ("const0", "const1"):
                clauses.append([-literal] if key == "const0" else [literal])
                continue
            if key.startswith("reg:"):
                _, name, master, pin = key.split(":", 3)
                design = self.new if prefix == "new" else self.old
                cell = design.cells[master]
                state, complement, next_state = cell["state"]
                captured = self.variable(variables, ("captured", name))
                sense = self.polarity(cell, pin)
                shared_literal = captured if sense else -captured
                clauses.append([-literal, shared_literal])
                clauses.append([literal, -shared_literal])
                continue
            if key not in shared:
                shared[key] = literal
            else:
                clauses.append([-literal, shared[key]])
                clauses.append([literal, -shared[key]])
        new_literal = self.variable(variables, ("new", new_net))
        old_literal = self.variable(variables, ("old", old_net))
        if inverted:
            old_literal = -old_literal
        clauses.append([new_literal, old_literal])
        clauses.append([-new_literal, -old_literal])
        self.proofs += 1
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
            path = handle.name
        try:
            result = subprocess.run([self.solver, path], capture_output=True, text=True, timeout=300)
        finally:
            os.unlink(path)
        answer = result.stdout.split()
        if "unsat" in answer or "UNSAT" in answer or "UNSATISFIABLE" in result.stdout:
            return True
        if "sat" in answer or "SAT" in answer or "SATISFIABLE" in result.stdout:
            self.refuted += 1
            return False
        raise RuntimeError(f"the solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")

    @staticmethod
    def polarity(cell, pin):
        # Output equals the captured D value (True) or its complement (False)
        state, complement, next_state = cell["state"]
        mask = 1
        variables = defaultdict(int)
        variables.update({input_pin: 0 for input_pin in cell["inputs"]})
        variables["D"] = 1
        state_value = evaluate(next_state, variables, mask)
        variables[state] = state_value
        variables[complement] = state_value ^ mask
        return evaluate(cell["outputs"][pin], variables, mask) == 1


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch of a routed netlist")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--libs", required=True, nargs="+", help="Liberty files of every cell")
    parser.add_argument("--changed", default="", help="file of register patterns that the change touches")
    parser.add_argument("--scan-map", default="", help="pairs of flip-flop and scan flip-flop masters")
    parser.add_argument("--solver", default="z3-dimacs", help="DIMACS SAT solver command")
    parser.add_argument("--tcl", help="patch script to write")
    parser.add_argument("--map", help="spare mapping of a metal-only change, proved against --new")
    parser.add_argument("--ignore", default="", help="endpoint patterns left out, such as port:scan_out*")
    parser.add_argument("--clock", default="sclk", help="clock port of the new flip-flops")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.map:
        prove_mapping(arguments)
        return
    if not arguments.tcl:
        parser.error("--tcl or --map is required")

    mask = (1 << VECTOR_BITS) - 1
    log(f"reading {arguments.base} and {arguments.new}")
    base_netlist = read_netlist(arguments.base)
    new_netlist = read_netlist(arguments.new)
    masters = {master for netlist in (base_netlist, new_netlist) for master, _ in netlist["insts"].values()}
    scan_map = dict(pair.split(":") for pair in arguments.scan_map.split()) if arguments.scan_map else {}
    masters |= set(scan_map.values()) | {"INVx1_ASAP7_75t_L"}
    cells = read_liberty(arguments.libs, masters)
    missing = masters - set(cells)
    if missing:
        raise SystemExit(f"eco_patch: no Liberty view of {sorted(missing)[:5]}")
    old = Design(base_netlist, cells, "base")
    new = Design(new_netlist, cells, "new")
    log(f"base has {len(old.netlist['insts'])} cells, new has {len(new.netlist['insts'])}")

    # Simulate both on shared random values at registers, inputs and macro outputs
    seeds = Seeds(arguments.seed, mask)
    old.simulate(seeds, mask)
    new.simulate(seeds, mask)
    old.mark_clock_nets()
    new.mark_clock_nets()
    log(f"simulated {VECTOR_BITS} random vectors on both netlists")

    # Compare the endpoints
    patterns = []
    if arguments.changed:
        with open(arguments.changed) as handle:
            patterns = [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]
    old_points = old.endpoints()
    new_points = new.endpoints()
    ignore = arguments.ignore.split()
    ignored_outputs = {point for point in old_points if any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore)}
    for point in [point for point in new_points if any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore)]:
        del new_points[point]
    differing, declared, added = [], [], []
    for point, net in sorted(new_points.items()):
        inst = point.rsplit("/", 1)[0]
        is_declared = any(fnmatch.fnmatchcase(inst, pattern) for pattern in patterns)
        if point not in old_points:
            added.append(point)
            if not is_declared:
                raise SystemExit(f"eco_patch: {point} is new but no pattern of {arguments.changed} names it")
            continue
        if new.values[net] != old.values[old_points[point]]:
            differing.append(point)
            if not is_declared:
                raise SystemExit(f"eco_patch: {point} changed but no pattern of {arguments.changed} names it")
        elif is_declared:
            declared.append(point)
    removed = sorted(set(old_points) - set(new_points) - ignored_outputs)
    if removed:
        raise SystemExit(f"eco_patch: {len(removed)} endpoints of the base are gone, first {removed[0]}")
    log(f"endpoints: {len(new_points)} in the new netlist, {len(differing)} differ in simulation, "
        f"{len(declared)} more are named as changed, {len(added)} are new")

    # Index the base nets by their simulated values, for reuse
    by_value = defaultdict(list)
    for net, value in old.values.items():
        if net in old.clock_nets or net.startswith("const"):
            continue
        by_value[value].append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (net not in old.driver, len(old.loads.get(net, [])), net))

    solver = arguments.solver
    if solver == "z3-dimacs":
        wrapper = os.path.join(tempfile.mkdtemp(), "z3-dimacs")
        with open(wrapper, "w") as handle:
            handle.write("#!/bin/sh\nexec z3 -dimacs \"$1\"\n")
        os.chmod(wrapper, 0o755)
        solver = wrapper
    prover = Prover(new, old, solver)

    created = []
    created_nets = []
    connections = []
    inverters = {}
    resolved = {}
    counter = [0]

    def new_name(stem):
        counter[0] += 1
        return f"eco_{stem}_{counter[0]}"

    def rare(value):
        count = bin(value).count("1")
        return count < RARE_BITS or count > VECTOR_BITS - RARE_BITS

    def resolve(net):
        if net in resolved:
            return resolved[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            answer = match(current)
            if answer is not None:
                resolved[current] = answer
                stack.pop()
                continue
            name, pin = new.driver[current]
            cell = new.cells[new.master(name)]
            if cell["kind"] == "ff":
                resolved.update(make_register(name))
                stack.pop()
                continue
            inputs = [new.pins[name][input_pin] for input_pin in cell["inputs"] if input_pin in new.pins[name]]
            unresolved = [input_net for input_net in inputs if input_net not in resolved]
            if unresolved:
                stack.extend(unresolved)
                continue
            resolved.update(copy_gate(name))
            stack.pop()
        return resolved[net]

    def match(net):
        if net in ("const0", "const1"):
            return None
        if net in new.inputs:
            candidates = [candidate for candidate in by_value.get(new.values[net], [])]
            if not candidates:
                raise SystemExit(f"eco_patch: input {net} has no net in the base")
            return candidates[0]
        if net in new.driver:
            name, pin = new.driver[net]
            kind = new.kind(name)
            if kind == "ff":
                if name in old.netlist["insts"]:
                    old_net = old.pins[name].get(pin)
                    if old_net is not None and old.values[old_net] == new.values[net]:
                        return old_net
                return None
            if kind != "comb":
                old_net = old.pins.get(name, {}).get(pin)
                if old_net is None:
                    raise SystemExit(f"eco_patch: {name}/{pin} has no counterpart in the base")
                return old_net
        value = new.values.get(net)
        if value is None or rare(value):
            return None
        for candidate in by_value.get(value, [])[:3]:
            if prover.equal(net, candidate, False):
                return candidate
        for candidate in by_value.get(value ^ mask, [])[:3]:
            if prover.equal(net, candidate, True):
                if candidate not in inverters:
                    inst = new_name("inv")
                    output = inst + "_y"
                    created.append((inst, "INVx1_ASAP7_75t_L"))
                    created_nets.append(output)
                    connections.append((inst, "A", candidate))
                    connections.append((inst, "Y", output))
                    inverters[candidate] = output
                return inverters[candidate]
        return None

    def copy_gate(name):
        master = new.master(name)
        cell = new.cells[master]
        inst = new_name("cell")
        created.append((inst, master))
        mapping = {}
        for pin, pin_net in new.pins[name].items():
            if pin in cell["outputs"]:
                output = f"{inst}_{pin.lower()}"
                created_nets.append(output)
                connections.append((inst, pin, output))
                mapping[pin_net] = output
            else:
                connections.append((inst, pin, resolved[pin_net] if pin_net not in ("const0", "const1") else pin_net))
        return mapping

    registers = {}
    escaped_names = {}

    def make_register(name):
        if name in registers:
            return registers[name]
        master = new.master(name)
        scan_master = scan_map.get(master)
        if scan_master is None:
            raise SystemExit(f"eco_patch: no scan flip-flop for {master}")
        # Keep the register's name, with its brackets escaped as the base's names are
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        created.append((escaped, scan_master))
        mapping = {}
        for pin, pin_net in new.pins[name].items():
            if pin in new.cells[master]["outputs"]:
                output = f"eco_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}_{pin.lower()}"
                created_nets.append(output)
                connections.append((escaped, pin, output))
                mapping[pin_net] = output
        registers[name] = mapping
        escaped_names[name] = escaped
        return mapping

    # Resolve every new or changed endpoint
    reconnect = []
    new_registers = []
    kept = 0
    for point in sorted(added + differing + declared):
        if point.startswith("port:"):
            raise SystemExit(f"eco_patch: output {point} changed, which needs a port buffer rewired")
        inst, pin = point.rsplit("/", 1)
        net = new_points[point]
        # Keep the base's own net, repair buffers and all, where it is proved to serve
        if point in declared and prover.equal(net, old_points[point], False):
            kept += 1
            continue
        target = resolve(net) if net not in ("const0", "const1") else net
        if point in added:
            if new.kind(inst) != "ff":
                raise SystemExit(f"eco_patch: new endpoint {point} is not a flip-flop")
            make_register(inst)
            new_registers.append(escaped_names[inst])
            connections.append((escaped_names[inst], pin, target))
        elif target != old_points[point]:
            reconnect.append((inst, pin, old_points[point], target))
    log(f"{kept} endpoints named as changed are proved unchanged and keep their nets")
    log(f"{len(created)} cells and {len(created_nets)} nets to add, {len(reconnect)} pins to reconnect, "
        f"{len(new_registers)} new flip-flops")
    log(f"proofs: {prover.proofs} run, {prover.refuted} refuted, {prover.skipped} cones too large")

    # Sweep the base gates that drive nothing once the pins move
    lost = defaultdict(int)
    for inst, pin, old_net, _ in reconnect:
        lost[old_net] += 1
    gained = set(target for _, _, _, target in reconnect) | {net for _, _, net in connections}
    dead = set()
    remaining = {net: len(old.loads.get(net, [])) for net in old.values}
    queue = deque()
    for net, count in lost.items():
        remaining[net] -= count
        queue.append(net)
    while queue:
        net = queue.popleft()
        if remaining.get(net, 0) > 0 or net in gained or net in old.outputs or net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name in dead or old.kind(name) != "comb" or net in old.clock_nets:
            continue
        cell = old.cells[old.master(name)]
        outputs = [pin_net for pin, pin_net in old.pins[name].items() if pin in cell["outputs"]]
        if any(remaining.get(output, 0) > 0 or output in gained for output in outputs):
            continue
        dead.add(name)
        for pin, pin_net in old.pins[name].items():
            if pin in cell["inputs"]:
                remaining[pin_net] = remaining.get(pin_net, 0) - 1
                queue.append(pin_net)
    log(f"{len(dead)} base cells drive nothing after the change and are removed")

    # List the base flip-flops that the sample clock reaches ungated, for the new ones to share a leaf
    clock_port = arguments.clock
    for inst in escaped_names:
        if new.pins[inst].get("CLK") != clock_port:
            raise SystemExit(f"eco_patch: new flip-flop {inst} is not clocked by {clock_port} alone")
    peers = sorted(name for name in new.netlist["order"]
                   if new.kind(name) == "ff" and new.pins[name].get("CLK") == clock_port and name in old.pins)
    log(f"{len(peers)} base flip-flops take {clock_port} ungated")

    # Write the patch
    touched = set(lost) | gained
    for name in dead:
        touched.update(old.pins[name].values())
    touched = sorted(net for net in touched if not net.startswith("const"))
    with open(arguments.tcl, "w") as handle:
        handle.write("# Functional patch written by scripts/eco_patch.py; generated, do not edit\n\n")
        handle.write(f"# base {arguments.base}, new {arguments.new}\n")
        handle.write(f"set eco_new_insts {{{' '.join('{' + inst + '}' for inst, _ in created)}}}\n")
        handle.write(f"set eco_new_flops {{{' '.join('{' + inst + '}' for inst in new_registers)}}}\n")
        handle.write(f"set eco_removed_insts {{{' '.join('{' + inst + '}' for inst in sorted(dead))}}}\n")
        handle.write(f"set eco_touched_nets {{{' '.join('{' + net + '}' for net in touched)}}}\n")
        handle.write(f"set eco_ungated_peers {{{' '.join('{' + name + '}' for name in peers)}}}\n")
        handle.write(f"set eco_reconnected {{{' '.join('{' + inst + '/' + pin + '}' for inst, pin, _, _ in reconnect)}}}\n\n")
        for inst, master in created:
            handle.write(f"eco_make_inst {{{inst}}} {master}\n")
        for net in created_nets:
            handle.write(f"eco_make_net {{{net}}}\n")
        for inst, pin, net in connections:
            if net.startswith("const"):
                handle.write(f"eco_tie {{{inst}}} {pin} {net[-1]}\n")
            else:
                handle.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
        for inst, pin, old_net, target in reconnect:
            handle.write(f"eco_reconnect {{{inst}}} {pin} {{{target}}}\n")
        for name in sorted(dead):
            handle.write(f"eco_remove_inst {{{name}}}\n")
    log(f"wrote {arguments.tcl}: {len(created)} new cells, {len(dead)} removed, {len(touched)} nets touched")


# Metal-only change: the base with its spare pins joined as a mapping file says, proved against
# the netlist synthesized from the changed RTL

def read_mapping(path):
    new_nets, joins = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "net" and len(fields) == 2:
                new_nets.append(fields[1])
            elif fields[0] == "connect" and len(fields) == 4:
                joins.append((fields[1], fields[2], fields[3], number))
            else:
                raise SystemExit(f"eco_patch: {path} line {number} is not 'net NAME' or 'connect CELL PIN NET'")
    return new_nets, joins


def prove_mapping(arguments):
    mask = (1 << VECTOR_BITS) - 1
    log(f"reading {arguments.base}, {arguments.new} and the mapping {arguments.map}")
    base_netlist = read_netlist(arguments.base)
    new_netlist = read_netlist(arguments.new)
    masters = {master for netlist in (base_netlist, new_netlist) for master, _ in netlist["insts"].values()}
    cells = read_liberty(arguments.libs, masters)
    missing = masters - set(cells)
    if missing:
        raise SystemExit(f"eco_patch: no Liberty view of {sorted(missing)[:5]}")
    before = Design(base_netlist, cells, "base")
    cell_count = len(base_netlist["insts"])

    # Join the pins, checking that each spare input leaves its tie and each new net gets one driver
    new_nets, joins = read_mapping(arguments.map)
    known_nets = set(before.driver) | set(before.loads) | set(before.inputs) | set(before.outputs)
    for net in new_nets:
        if net in known_nets:
            raise SystemExit(f"eco_patch: new net {net} already exists in the base")
    changed_nets = set(new_nets)
    moved = []
    for inst, pin, net, number in joins:
        if inst not in base_netlist["insts"]:
            raise SystemExit(f"eco_patch: {arguments.map} line {number}: no cell {inst} in the base")
        master, connections = base_netlist["insts"][inst]
        cell = cells[master]
        if pin not in cell["inputs"] and pin not in cell["outputs"] and pin not in cell["clocks"]:
            raise SystemExit(f"eco_patch: {arguments.map} line {number}: {master} has no pin {pin}")
        if net not in known_nets and net not in new_nets:
            raise SystemExit(f"eco_patch: {arguments.map} line {number}: no net {net} in the base or the mapping")
        old_net = connections.get(pin, [None])[0]
        if inst.startswith("spare_"):
            if pin in cell["outputs"]:
                if old_net is not None:
                    raise SystemExit(f"eco_patch: spare output {inst}/{pin} already drives {old_net}")
            elif old_net is None or old_net not in before.driver or \
                    not before.master(before.driver[old_net][0]).startswith("TIE"):
                raise SystemExit(f"eco_patch: spare input {inst}/{pin} is not on a tie in the base")
        elif pin in cell["outputs"]:
            raise SystemExit(f"eco_patch: {arguments.map} line {number}: output {inst}/{pin} of a base cell moves")
        connections[pin] = [net]
        changed_nets.update(net for net in (old_net, net) if net is not None)
        moved.append(f"{inst}/{pin}")
    after = Design(base_netlist, cells, "mapped base")
    if len(base_netlist["insts"]) != cell_count:
        raise SystemExit("eco_patch: the mapping changed the cell count")
    drivers = defaultdict(list)
    for name in base_netlist["order"]:
        cell = cells[base_netlist["insts"][name][0]]
        for pin, nets in base_netlist["insts"][name][1].items():
            if pin in cell["outputs"]:
                for net in nets:
                    drivers[net].append(name)
    for net in sorted(changed_nets):
        if len(drivers.get(net, [])) > 1:
            raise SystemExit(f"eco_patch: net {net} has {len(drivers[net])} drivers after the mapping")
        if net in new_nets and not drivers.get(net) :
            raise SystemExit(f"eco_patch: new net {net} has no driver")
    log(f"mapping: {len(joins)} pins joined, {len(new_nets)} new nets, {len(changed_nets)} nets changed, "
        f"{cell_count} cells before and after")

    # Simulate the mapped base and the new netlist on shared values
    new = Design(new_netlist, cells, "new")
    seeds = Seeds(arguments.seed, mask)
    after.simulate(seeds, mask)
    new.simulate(seeds, mask)
    after.mark_clock_nets()
    log(f"simulated {VECTOR_BITS} random vectors on both netlists")

    # Find the endpoints that the joined pins reach through logic
    reached = set()
    queue = deque(net for net in changed_nets if net not in after.clock_nets)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for name, pin in after.loads.get(net, []):
            kind = after.kind(name)
            if kind == "comb":
                cell = cells[after.master(name)]
                for output_pin, output_net in after.pins[name].items():
                    if output_pin in cell["outputs"] and output_net not in seen:
                        seen.add(output_net)
                        queue.append(output_net)
            else:
                reached.add(f"{name}/{pin}")
        if net in after.outputs:
            reached.add(f"port:{net}")

    # Compare every endpoint, and prove those that the change reaches
    ignore = arguments.ignore.split()
    base_points = {point: net for point, net in after.endpoints().items()
                   if not any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore)}
    new_points = {point: net for point, net in new.endpoints().items()
                  if not any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore)}
    only_base = sorted(set(base_points) - set(new_points))
    only_new = sorted(set(new_points) - set(base_points))
    if only_base or only_new:
        first = (only_base + only_new)[0]
        raise SystemExit(f"eco_patch: FAIL mapping: {len(only_base)} endpoints only in the base and "
                         f"{len(only_new)} only in the new netlist, first {first}")
    differing = [point for point in sorted(new_points)
                 if new.values[new_points[point]] != after.values[base_points[point]]]
    if differing:
        raise SystemExit(f"eco_patch: FAIL mapping: {len(differing)} endpoints of the mapped base differ from "
                         f"the new netlist in simulation, first {differing[0]}")
    solver = arguments.solver
    if solver == "z3-dimacs":
        wrapper = os.path.join(tempfile.mkdtemp(), "z3-dimacs")
        with open(wrapper, "w") as handle:
            handle.write("#!/bin/sh\nexec z3 -dimacs \"$1\"\n")
        os.chmod(wrapper, 0o755)
        solver = wrapper
    prover = Prover(new, after, solver)
    proved = 0
    all_points = after.endpoints()
    outside = sorted(point for point in reached if point not in all_points)
    if outside:
        log(f"{len(outside)} pins reached are no functional endpoint (scan data and enables), first {outside[0]}")
    for point in sorted(point for point in reached if point in all_points):
        if point not in new_points:
            if any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore):
                continue
            raise SystemExit(f"eco_patch: FAIL mapping: {point} has no counterpart in the new netlist")
        if not prover.equal(new_points[point], base_points[point], False):
            reason = "cone too large" if prover.skipped else "a counterexample"
            raise SystemExit(f"eco_patch: FAIL mapping: {point} is not proved equal to the new netlist ({reason})")
        proved += 1
        log(f"proved {point}")
    if proved == 0:
        raise SystemExit("eco_patch: FAIL mapping: the joined pins reach no endpoint, so nothing was proved")
    log(f"endpoints: {len(new_points)} equal in simulation, {proved} reached by the change proved equal")
    log(f"PASS mapping of {arguments.map} equals {arguments.new}")


if __name__ == "__main__":
    main()
