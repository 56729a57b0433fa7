#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
# Size and threshold do not change a gate's function.
FUNCTION = re.compile(r"x[0-9p]+f?_ASAP7_75t_\w+$")


def register_name(name):
    return REGISTER_SUFFIX.sub("", name.lstrip("\\"))


def read_lef_pins(paths):
    directions = {}
    macros = set()
    for path in paths:
        master = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                macros.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions, macros


def read_functions(paths):
    """Output functions of each cell, from Liberty, as Python expressions on the input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(FUNCTION.sub("", cell), {})[pin] = text
    return functions


class Netlist:
    def __init__(self, path, directions, macros):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(body):
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"eco cones: {path} holds assign statements, which this reader does not take")
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for master, name, pins in INSTANCE.findall(body):
            if master == "module":
                continue
            if master not in directions:
                unknown.add(master)
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                connections.update(self.expand(pin, net))
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            sys.exit(f"eco cones: {path} uses cells without a LEF view: {sorted(unknown)[:5]}")
        self.directions = directions
        self.macros = macros

    def expand(self, pin, text):
        """A bus pin takes a concatenation or a range, its most significant bit first."""
        text = text.strip()
        if not text:
            return {}
        if text.startswith("{"):
            bits = [self.net(part) for part in text.strip("{} ").split(",")]
        else:
            match = re.fullmatch(r"(\\?[^\s\[]+)\s*\[(\d+):(\d+)\]", text)
            if not match:
                return {pin: self.net(text)}
            name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            bits = [f"{self.net(name)}[{i}]" for i in range(msb, lsb + step, step)]
        width = len(bits)
        return {f"{pin}[{width - 1 - i}]": bit for i, bit in enumerate(bits)}

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].strip()
        return text

    def is_boundary(self, name):
        master = self.cells[name][0]
        return (master in self.macros or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))
                or master.startswith("TIE"))

    def roots(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        roots = {}
        for name, (master, connections) in self.cells.items():
            if not self.is_boundary(name) or master.startswith("TIE"):
                continue
            key = register_name(name) if master.startswith(("DFF", "SDF")) else name
            for pin, net in connections.items():
                if self.directions[master].get(pin) == "INPUT" and pin not in ("CLK", "SE", "SI"):
                    roots[(key, pin)] = net
        for port in self.outputs:
            roots[("port", port)] = port
        return roots

    def simulate(self, net, values, functions, leaf_value):
        """Value of a net over many random patterns at once, one bit a pattern."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top in self.inputs:
                values[top] = leaf_value(("port", top))
                stack.pop()
                continue
            if top not in self.driver:
                sys.exit(f"eco cones: net {top} has no driver")
            name, pin = self.driver[top]
            master, connections = self.cells[name]
            if master.startswith("TIE"):
                values[top] = leaf_value(("const", master[:5]))
            elif self.is_boundary(name):
                key = register_name(name) if master.startswith(("DFF", "SDF")) else name
                values[top] = leaf_value(("leaf", key, pin))
            else:
                inputs = [n for p, n in connections.items() if self.directions[master].get(p) != "OUTPUT"]
                pending = [n for n in inputs if n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                function = functions.get(FUNCTION.sub("", master), {}).get(pin)
                if function is None:
                    sys.exit(f"eco cones: no Liberty function for {master} pin {pin}")
                scope = {p: values[n] for p, n in connections.items() if self.directions[master].get(p) != "OUTPUT"}
                values[top] = eval(function, {}, scope) & leaf_value.mask
            stack.pop()
        return values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions")
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns simulated at once")
    parser.add_argument("--prefix", required=True, help="name prefix of the cells and nets that the edit adds")
    parser.add_argument("--out", required=True, help="Tcl edit list for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, macros = read_lef_pins(args.lef)
    old = Netlist(args.old, directions, macros)
    new = Netlist(args.new, directions, macros)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("eco cones: the two netlists have different ports")

    old_roots = old.roots()
    new_roots = new.roots()
    removed = sorted(set(old_roots) - set(new_roots))
    if removed:
        sys.exit(f"eco cones: the new netlist lacks {len(removed)} roots of the old one, such as {removed[:5]}")
    # Every root is simulated in both netlists from the same random leaf values. A root that
    # differs in any pattern has changed; the sign-off equivalence check proves the rest.
    functions = read_functions(args.liberty)
    patterns = args.patterns

    def leaf_value(key):
        if key[0] == "const":
            return leaf_value.mask if key[1] == "TIEHI" else 0
        return random.Random(repr(key)).getrandbits(patterns)
    leaf_value.mask = (1 << patterns) - 1

    old_values, new_values = {}, {}
    changed = []
    for root in sorted(new_roots):
        if root not in old_roots:
            changed.append((root, "new"))
        elif new.simulate(new_roots[root], new_values, functions, leaf_value) != \
                old.simulate(old_roots[root], old_values, functions, leaf_value):
            changed.append((root, "changed"))

    # Registers of the new netlist that the old one lacks
    old_registers = {register_name(n) for n, (m, _) in old.cells.items() if m.startswith("DFF")}
    new_registers = {register_name(n): n for n, (m, _) in new.cells.items() if m.startswith("DFF")}
    added_registers = sorted(set(new_registers) - old_registers)
    gone = sorted(old_registers - set(new_registers))
    if gone:
        sys.exit(f"eco cones: {len(gone)} registers of the old netlist are gone, such as {gone[:5]}")
    for name in {n for n, (m, _) in new.cells.items() if new.is_boundary(n)} - set(old.cells):
        master = new.cells[name][0]
        if not master.startswith(("DFF", "TIE")):
            sys.exit(f"eco cones: {name} ({master}) is a new macro or clock gate, which this edit does not add")

    # CONES
    gates = {}
    order = []

    def collect(net):
        if net in new.inputs or net not in new.driver:
            return
        name, _ = new.driver[net]
        master, connections = new.cells[name]
        if name in gates:
            return
        if new.is_boundary(name) and not master.startswith("TIE"):
            return
        gates[name] = None
        for pin, input_net in connections.items():
            if directions[master].get(pin) != "OUTPUT":
                collect(input_net)
        order.append(name)

    for (key, pin), _ in changed:
        collect(new_roots[(key, pin)])

    for index, name in enumerate(order):
        gates[name] = f"{args.prefix}{index}"

    # Nets inside the cones get new names; a net leaving a boundary cell or a port is a leaf.
    def reference(net):
        if net in new.inputs:
            return ["port", net]
        if net not in new.driver:
            sys.exit(f"eco cones: net {net} of the new netlist has no driver")
        name, pin = new.driver[net]
        if name in gates:
            return ["net", f"{args.prefix}net_{gates[name]}_{pin}"]
        master = new.cells[name][0]
        if master.startswith("DFF"):
            return ["register", register_name(name), pin]
        return ["cell", name, pin]

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/eco_cones.py from {args.new} against {args.old}\n")
        out.write("set eco_registers {\n")
        for register in added_registers:
            name = new_registers[register]
            master, connections = new.cells[name]
            pins = " ".join(f"{{{pin} {{{' '.join(reference(net)) if pin != 'QN' else ''}}}}}"
                            for pin, net in sorted(connections.items()) if pin != "QN")
            out.write(f"  {{{{{name}}} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in order:
            master, connections = new.cells[name]
            pins = []
            for pin, net in sorted(connections.items()):
                if directions[master].get(pin) == "OUTPUT":
                    pins.append(f"{{{pin} {{net {args.prefix}net_{gates[name]}_{pin}}}}}")
                else:
                    pins.append(f"{{{pin} {{{' '.join(reference(net))}}}}}")
            out.write(f"  {{{gates[name]} {master} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for (key, pin), kind in changed:
            if key == "port":
                target = ["port", pin]
            elif key in new_registers:
                target = ["register", key, pin]
            else:
                target = ["cell", key, pin]
            out.write(f"  {{{{{' '.join(target)}}} {{{' '.join(reference(new_roots[(key, pin)]))}}} {kind}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        kinds = defaultdict(int)
        for _, kind in changed:
            kinds[kind] += 1
        report.write(f"roots compared: {len(new_roots)}\n")
        report.write(f"roots changed: {kinds['changed']}, new: {kinds['new']}\n")
        report.write(f"registers added: {len(added_registers)}\n")
        report.write(f"cone gates to add: {len(order)}\n")
        for (key, pin), kind in changed:
            report.write(f"{kind} {key} {pin}\n")
    print(f"eco cones: {kinds['changed']} roots changed, {kinds['new']} new, "
          f"{len(added_registers)} registers and {len(order)} gates to add")


if __name__ == "__main__":
    main()
