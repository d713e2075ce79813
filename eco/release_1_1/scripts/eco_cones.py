#!/usr/bin/env python3
"""Find the cones that a functional change moves, and write them as edits for the routed database.

Both netlists come from the same synthesis script: OLD from the released RTL, NEW from the patched
RTL. Registers, macros and ports keep their names in both, while gates and nets do not. An
endpoint (a register or macro input pin, or an output port) counts as changed if only the new
netlist has it, if its cone reads a register that only the new netlist has, if the two netlists
give it different values on random leaf values, or if an equivalence checker's report names it.
The cone of each changed endpoint in the new netlist is written out for the database, with every
leaf named by its register, macro pin or port. Nothing here proves the rest unchanged: the ECO's
netlist is proved equal to the patched RTL afterwards.
"""

import argparse
import gzip
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBRARY
def groups(text, kind):
    """Each group of a kind in Liberty text, as (name, body), found by matching braces."""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        yield match.group(1), text[match.end():position - 1]


def read_library(paths):
    """Cell names with their output pins and functions, and the sequential ones."""
    functions = {}
    sequential = set()
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            outputs = {}
            for pin, pin_body in groups(body, "pin"):
                if re.search(r"direction\s*:\s*\"?output", pin_body):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin] = function.group(1) if function else None
            functions[name] = outputs
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*\(", body):
                sequential.add(name)
    return functions, sequential


def python_function(text):
    """A Liberty function as a Python expression over the dict v, with all ones in M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|\d", text.replace(" ", ""))
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            position += 1
            value = inner
        elif token in ("0", "1"):
            value = "0" if token == "0" else "M"
        else:
            value = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(M ^ {value})"
        return value

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in ("*", "&") or
                                          tokens[position] not in ("+", "|", "^", ")")):
            if tokens[position] in ("*", "&"):
                position += 1
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value = f"({value} ^ {both()})"
        return value

    def either():
        nonlocal position
        value = exclusive()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = f"({value} | {exclusive()})"
        return value

    return either()


def read_lef_outputs(paths):
    """Macro names with their output pins (bus bits as NAME[i])."""
    outputs = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    pins.add(pin.group(1).replace("\\", ""))
            outputs[macro.group(1)] = pins
    return outputs


# NETLIST
TOKEN = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Ports with their directions, and instances as (master, name, {pin: net})."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    body = text[text.find(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("wire", "input", "output", "module", "assign"):
            continue
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [clean(bit) for bit in re.findall(TOKEN, value[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = clean(value)
        instances.append((master, name, pins))
    return ports, instances


def base_name(name):
    """A register's instance name without the suffix that synthesis adds for its cell type."""
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, cell_outputs, sequential, macro_outputs):
        self.ports, instances = parse_netlist(path)
        self.gates = {}
        self.boundary = {}
        self.driver = {}
        for master, name, pins in instances:
            if master in macro_outputs:
                outputs = {pin for pin in pins if pin in macro_outputs[master] or re.sub(r"\[\d+\]$", "", pin) in macro_outputs[master]}
                kind = "macro"
            elif master in cell_outputs:
                outputs = {pin for pin in pins if pin in cell_outputs[master]}
                kind = "register" if master in sequential else "gate"
            else:
                sys.exit(f"eco_cones: {path}: cell {master} of {name} is in no library or LEF")
            record = (master, name, pins, outputs)
            if kind == "gate":
                self.gates[name] = record
            else:
                key = base_name(name)
                if key in self.boundary:
                    sys.exit(f"eco_cones: {path}: two registers or macros share the name {key}")
                self.boundary[key] = record
            for pin in outputs:
                if pin in pins:
                    self.driver[pins[pin]] = (kind, name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)

    def endpoints(self):
        """Every register or macro input pin, and every output port, with its net."""
        points = {}
        for key, (master, name, pins, outputs) in self.boundary.items():
            for pin, net in pins.items():
                if pin not in outputs:
                    points[f"{key}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[port] = port
        return points

    def leaf(self, net):
        """The name under which both netlists know a net that no gate drives."""
        kind, name, pin = self.driver.get(net, ("none", net, None))
        if kind == "port":
            return name
        if kind in ("register", "macro"):
            return f"{base_name(name)}/{pin}"
        return None


# COMPARISON
class Evaluator:
    """The gates of a netlist in order, each output as a compiled Liberty function."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.order = []
        state = {}
        for name in netlist.gates:
            stack = [(name, False)]
            while stack:
                gate, expanded = stack.pop()
                if state.get(gate) == 2:
                    continue
                if expanded:
                    state[gate] = 2
                    self.order.append(gate)
                    continue
                if state.get(gate) == 1:
                    sys.exit(f"eco_cones: a combinational loop runs through {gate}")
                state[gate] = 1
                stack.append((gate, True))
                master, _, pins, outputs = netlist.gates[gate]
                for pin, net in pins.items():
                    if pin in outputs:
                        continue
                    kind, driver, _ = netlist.driver.get(net, ("none", net, None))
                    if kind == "gate" and state.get(driver) != 2:
                        stack.append((driver, False))
        self.compiled = {}
        for master in {netlist.gates[name][0] for name in self.order}:
            self.compiled[master] = {pin: compile(python_function(text), master, "eval")
                                     for pin, text in functions[master].items() if text}

    def run(self, leaves, mask):
        """Net values for one batch of patterns, leaves given by their shared names."""
        values = {}
        for net, (kind, name, pin) in self.netlist.driver.items():
            if kind != "gate":
                values[net] = leaves[self.netlist.leaf(net)]
        for gate in self.order:
            master, _, pins, outputs = self.netlist.gates[gate]
            inputs = {pin: values.get(net, 0) for pin, net in pins.items() if pin not in outputs}
            for pin, code in self.compiled[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {"M": mask, "v": inputs})
        return values


def compare(old, new, functions, batches, width, seed):
    """Endpoints of both netlists whose values differ on random leaf values."""
    import random
    generator = random.Random(seed)
    old_points, new_points = old.endpoints(), new.endpoints()
    open_points = sorted(set(old_points) & set(new_points))
    leaves = set()
    for netlist in (old, new):
        for net, (kind, name, pin) in netlist.driver.items():
            if kind != "gate":
                leaves.add(netlist.leaf(net))
    old_run, new_run = Evaluator(old, functions), Evaluator(new, functions)
    mask = (1 << width) - 1
    changed = []
    # Batches alternate between even leaves and leaves mostly low or mostly high, so that decodes of
    # one value of a wide field are met too.
    def pattern(bias):
        word = generator.getrandbits(width)
        for _ in range(abs(bias)):
            word = word & generator.getrandbits(width) if bias > 0 else word | generator.getrandbits(width)
        return word

    for batch in range(batches):
        bias = (0, 2, -2, 3, -3, 4, -4, 1)[batch % 8]
        values = {leaf: pattern(bias) for leaf in sorted(leaves)}
        old_values = old_run.run(values, mask)
        new_values = new_run.run(values, mask)
        still = []
        for point in open_points:
            if old_values.get(old_points[point], 0) != new_values.get(new_points[point], 0):
                changed.append(point)
            else:
                still.append(point)
        open_points = still
    missing = sorted(set(old_points) - set(new_points))
    added = sorted(set(new_points) - set(old_points))
    compared = len(set(old_points) & set(new_points))
    return sorted(changed), added, missing, compared


# CONES
def cones(new, points):
    """Gates of the new netlist behind the points, and the points' nets."""
    endpoints = new.endpoints()
    gates = set()
    stack = [endpoints[point] for point in points]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, name, pin = new.driver.get(net, ("none", net, None))
        if kind != "gate":
            continue
        gates.add(name)
        master, _, pins, outputs = new.gates[name]
        for gate_pin, gate_net in pins.items():
            if gate_pin not in outputs:
                stack.append(gate_net)
    return gates


def tcl_word(text):
    return "{" + text + "}"


def reference(new, net, new_registers):
    """How the edit names a net: a leaf of the database, or a net that the edit creates."""
    kind, name, pin = new.driver.get(net, ("none", net, None))
    if kind == "port":
        return f"{{port {tcl_word(name)}}}"
    if kind in ("register", "macro") and base_name(name) not in new_registers:
        return f"{{pin {tcl_word(base_name(name))} {pin}}}"
    if kind == "none":
        sys.exit(f"eco_cones: net {net} of the new netlist has no driver")
    return f"{{new {tcl_word('eco_' + re.sub(r'[^A-Za-z0-9_]', '_', net))}}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--known", action="append", default=[],
                        help="an equivalence checker's report whose differing points count as changed")
    parser.add_argument("--batches", type=int, default=64)
    parser.add_argument("--width", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    cell_outputs, sequential = read_library(args.lib)
    macro_outputs = read_lef_outputs(args.lef)
    old = Netlist(args.old, cell_outputs, sequential, macro_outputs)
    new = Netlist(args.new, cell_outputs, sequential, macro_outputs)

    changed, added, missing, compared = compare(old, new, cell_outputs, args.batches, args.width, args.seed)
    sources = {point: "simulation" for point in changed}

    # A cone that reads a register which only the new netlist has is changed, whatever it computes.
    new_only = {key for key in new.boundary if key not in old.boundary}
    new_points = new.endpoints()
    for point in sorted(set(new_points) & set(old.endpoints())):
        if point in sources:
            continue
        stack, seen = [new_points[point]], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, name, pin = new.driver.get(net, ("none", net, None))
            if kind == "gate":
                master, _, pins, outputs = new.gates[name]
                stack.extend(gate_net for gate_pin, gate_net in pins.items() if gate_pin not in outputs)
            elif kind == "register" and base_name(name) in new_only:
                sources[point] = "new register"
                break

    # Points that the equivalence checker found to differ, where its report is given.
    for path in args.known:
        report = json.load(open(path))
        for difference in report.get("diagnosis", {}).get("failing", []):
            name, _, pin = difference["candidate"].rpartition(":")
            point = f"{base_name(name)}/D" if pin == "data" else None
            if point not in new_points:
                sys.exit(f"eco_cones: {path} names {difference['candidate']}, which is no endpoint of the new netlist")
            sources.setdefault(point, "equivalence checker")
    changed = sorted(sources)
    if missing:
        sys.exit("eco_cones: the new netlist lacks these endpoints: " + " ".join(missing[:20]))
    new_registers = {key for key in new.boundary if key not in old.boundary}
    for key in new_registers:
        if new.boundary[key][0] not in sequential:
            sys.exit(f"eco_cones: the new netlist adds the macro {key}; an ECO adds registers only")
    points = changed + added
    for point in points:
        if "/" not in point:
            sys.exit(f"eco_cones: output port {point} changed, which this edit does not handle")
    gates = cones(new, points)

    lines = [f"# Generated by scripts/eco_cones.py from {args.new} against {args.old}; do not edit.",
             f"# {compared} endpoints compared, {len(changed)} changed, {len(added)} added;"
             f" {len(gates)} gates and {len(new_registers)} registers in their cones."]
    lines.append("set eco_gates {")
    for name in sorted(gates):
        master, _, pins, outputs = new.gates[name]
        connections = " ".join(f"{pin} {reference(new, net, new_registers)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word('eco_' + re.sub(r'[^A-Za-z0-9_]', '_', name))} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for key in sorted(new_registers):
        master, name, pins, outputs = new.boundary[key]
        connections = " ".join(f"{pin} {reference(new, net, new_registers)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(name)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for point in changed:
        key, pin = point.split("/", 1)
        lines.append(f"  {{{tcl_word(key)} {pin} {reference(new, new.endpoints()[point], new_registers)}}}")
    lines.append("}")
    with open(os.path.join(args.out, "edits.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "changed.txt"), "w") as handle:
        handle.write("".join(f"changed {point} ({sources[point]})\n" for point in changed))
        handle.write("".join(f"added {point}\n" for point in added))
        handle.write(f"gates {len(gates)}\nregisters {len(new_registers)}\n")
    print(f"eco_cones: {compared} endpoints compared, {len(changed)} changed, {len(added)} added, "
          f"{len(gates)} gates and {len(new_registers)} registers in their cones")


if __name__ == "__main__":
    main()
