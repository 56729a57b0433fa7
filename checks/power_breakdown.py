#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.setrecursionlimit(100000)
# The run's files give no pin slews. Clock pins are read at 20 ps, and the note on idle flops shows how
# closely that follows the timer.
CLOCK_SLEW_S = 20e-12
DATA_SLEW_S = 40e-12
FULL_RATE = 0.99  # a clock net at this share of its port's rate is clocked every cycle
SPLIT_LIMIT = 0.10  # largest gap between Liberty's flop internal power and the timer's


class Broken(Exception):
    pass


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Broken(f"{path} is missing")
    data = path.read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("latin-1")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


# LIBERTY
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CONTINUATION = re.compile(r"\\\s*\n")
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Group:
    __slots__ = ("kind", "names", "attrs", "groups")

    def __init__(self, kind, names):
        self.kind, self.names, self.attrs, self.groups = kind, names, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, where):
    tokens = TOKEN.findall(CONTINUATION.sub(" ", COMMENT.sub(" ", text)))
    top = Group("file", [])
    stack, index = [top], 0
    while index < len(tokens):
        token = tokens[index]
        follow = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "}":
            if len(stack) == 1:
                break  # the rest of the file after one cell
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif follow == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attrs[token] = " ".join(value.strip('"') for value in tokens[index + 2:end])
            index = end + (end < len(tokens) and tokens[end] == ";")
        elif follow == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end == len(tokens):
                raise Broken(f"{where}: the Liberty statement {token} has no closing parenthesis")
            names = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                child = Group(token, names)
                stack[-1].groups.append(child)
                stack.append(child)
                index = end + 2
            else:
                stack[-1].attrs[token] = names
                index = end + 1 + (end + 1 < len(tokens) and tokens[end + 1] == ";")
        else:
            raise Broken(f"{where}: cannot read the Liberty text near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1:
        raise Broken(f"{where}: a Liberty group is not closed")
    return top


def liberty_unit(text, kind):
    match = re.fullmatch(r"\s*([\d.]+)\s*([fpnum]?)" + kind + r"\s*", text or "")
    if not match:
        raise Broken(f"cannot read the Liberty unit '{text}'")
    return float(match[1]) * SCALE[match[2]]


class Library:
    def __init__(self, header, where):
        head = parse_liberty(header + "\n}\n", where).groups[0]
        self.time = liberty_unit(head.attrs.get("time_unit", "1ns"), "s")
        self.volt = liberty_unit(head.attrs.get("voltage_unit", "1V"), "V")
        load = head.attrs.get("capacitive_load_unit", ["1", "pf"])
        self.cap = float(load[0]) * SCALE[load[1].lower()[0]]
        self.energy = self.cap * self.volt ** 2
        self.templates = {group.names[0]: [group.attrs.get(f"variable_{index}", "") for index in (1, 2)]
                          for group in head.groups if group.kind.endswith("template") and group.names}


class Cell:
    def __init__(self, name, library, text, where):
        self.name, self.library, self.text, self.where = name, library, text, where
        self.pins = {}  # name: direction, function, capacitance in F, clock
        starts = list(re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text))
        for number, start in enumerate(starts):
            segment = text[start.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", segment)
            function = re.search(r'\b(?:function|state_function)\s*:\s*"([^"]*)"', segment)
            capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)", segment)
            self.pins[start[1]] = {
                "direction": direction[1] if direction else "",
                "function": function[1].strip() if function else "",
                "capacitance": float(capacitance[1]) * library.cap if capacitance else 0.0,
                "clock": bool(re.search(r"\bclock\s*:\s*true\b", segment)),
                "gate_clock": bool(re.search(r"\bclock_gate_clock_pin\s*:\s*true\b", segment)),
            }
        self.gate = "clock_gating_integrated_cell" in text or name.startswith("ICG")
        self.register = not self.gate and bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", text))
        inputs = [pin for pin, info in self.pins.items() if info["direction"] == "input"]
        outputs = [pin for pin, info in self.pins.items() if info["direction"] == "output"]
        self.inputs, self.outputs = inputs, outputs
        self.follower = None
        if len(inputs) == 1 and len(outputs) == 1 and not self.register and not self.gate:
            function = re.sub(r"[\s()]", "", self.pins[outputs[0]]["function"])
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                self.follower = inputs[0]
        self.clock_pins = [pin for pin in inputs if self.pins[pin]["clock"]]
        self.gate_clock = next((pin for pin in inputs if self.pins[pin]["gate_clock"]), None)
        if self.gate and not self.gate_clock:
            self.gate_clock = next(iter(self.clock_pins), None)
        self.group = None

    def parsed(self):
        if self.group is None:
            self.group = parse_liberty(self.text, self.where).groups[0]
        return self.group


def read_libraries(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = list(re.finditer(r'\bcell\s*\(\s*"?([\w$.]+)"?\s*\)\s*\{', text))
        if not starts:
            raise Broken(f"{path} holds no Liberty cell")
        library = Library(text[:starts[0].start()], path)
        for number, start in enumerate(starts):
            if start[1] in wanted and start[1] not in cells:
                end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
                cells[start[1]] = Cell(start[1], library, text[start.start():end], f"{path} cell {start[1]}")
    return cells


# CONDITIONS AND TABLES
CONDITIONS = {}


def compile_condition(text):
    if text in CONDITIONS:
        return CONDITIONS[text]
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        code = exclusive()
        while peek() in ("+", "|"):
            take()
            code = f"_or({code}, {exclusive()})"
        return code

    def exclusive():
        code = product()
        while peek() == "^":
            take()
            code = f"_xor({code}, {product()})"
        return code

    def product():
        code = factor()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            code = f"({code} * {factor()})"
        return code

    def factor():
        token = take()
        if token == "!":
            code = f"(1 - {factor()})"
        elif token == "(":
            code = either()
            if take() != ")":
                raise Broken(f"cannot read the condition '{text}'")
        elif token in ("0", "1"):
            code = token
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            code = f"duty({token!r})"
        else:
            raise Broken(f"cannot read the condition '{text}'")
        while peek() == "'":
            take()
            code = f"(1 - {code})"
        return code

    code = either()
    if position != len(tokens):
        raise Broken(f"cannot read the condition '{text}'")
    CONDITIONS[text] = compile(code, "<when>", "eval")
    return CONDITIONS[text]


def probability(condition, duty):
    if not condition:
        return 1.0
    names = {"duty": duty, "_or": lambda a, b: a + b - a * b, "_xor": lambda a, b: a + b - 2 * a * b}
    return eval(compile_condition(condition), names)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            left, right = axis[index], axis[index + 1]
            share = (point - left) / (right - left) if right != left else 0.0
            return values[index] + share * (values[index + 1] - values[index])


def table_energy(table, library, slew, load):
    """One rise_power or fall_power table at a slew and load in SI units, in joules."""
    try:
        rows = [[float(value) for value in row.split(",")] for row in table.attrs["values"]]
        axes = [[float(value) for value in table.attrs[key][0].split(",")] if key in table.attrs else None
                for key in ("index_1", "index_2")]
    except (KeyError, ValueError, IndexError):
        raise Broken(f"cannot read a power table ({table.kind} {table.names})")
    variables = library.templates.get(table.names[0] if table.names else "", ["", ""])
    for number, variable in enumerate(variables):
        if axes[number] is None and variable:
            raise Broken(f"the power table {table.names} has no index_{number + 1}")
    point = [load / library.cap if "capacitance" in variable else slew / library.time for variable in variables]
    if len(rows) == 1 and len(rows[0]) == 1:
        value = rows[0][0]
    elif len(rows) == 1:
        value = interpolate(axes[0], rows[0], point[0])
    else:
        column = [interpolate(axes[1], row, point[1]) for row in rows]
        value = interpolate(axes[0], column, point[0])
    return value * library.energy


def pin_energy(cell, pin, duty, density, slew, load=0.0):
    """Joules per toggle of the pin that the cell's internal_power groups on it charge, as the timer weighs them."""
    group = next((group for group in cell.parsed().all("pin") if pin in group.names), None)
    if group is None:
        return 0.0
    powers = group.all("internal_power")
    totals = defaultdict(float)
    for power in powers:
        if "related_pin" in power.attrs:
            totals[power.attrs.get("related_pg_pin")] += density(power.attrs["related_pin"]) * probability(power.attrs.get("when"), duty)
    energy = 0.0
    for power in powers:
        tables = [table for table in power.groups if table.kind in ("rise_power", "fall_power", "power")]
        if not tables:
            continue
        average = sum(table_energy(table, cell.library, slew, load) for table in tables) / len(tables)
        weight = probability(power.attrs.get("when"), duty)
        if "related_pin" in power.attrs:
            total = totals[power.attrs.get("related_pg_pin")]
            weight = density(power.attrs["related_pin"]) * weight / total if total else 1.0
        energy += average * weight
    return energy


# NETLIST
def read_verilog(path):
    text = COMMENT.sub(" ", re.sub(r"//[^\n]*", " ", read_text(path)))
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Broken(f"{path} holds no module")
    ports, cells, connections, aliases = {}, {}, {}, {}
    for statement in module[3].split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            declared = re.fullmatch(r"\s*(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)", words[1], re.S)
            for name in declared[3].split(","):
                name = unescape(name)
                if declared[1] is None:
                    ports[name] = words[0]
                else:
                    low, high = sorted((int(declared[1]), int(declared[2])))
                    ports.update({f"{name}[{bit}]": words[0] for bit in range(low, high + 1)})
            continue
        if words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if words[0] == "assign":
            pair = re.fullmatch(r"\s*(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*", words[1])
            if not pair:
                raise Broken(f"{path}: cannot read '{statement.strip()[:80]}'")
            aliases[unescape(pair[1]).replace(" ", "")] = unescape(pair[2]).replace(" ", "")
            continue
        instance = re.fullmatch(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*", statement, re.S)
        if not instance:
            raise Broken(f"{path}: cannot read '{statement.strip()[:80]}'")
        name = unescape(instance[2])
        cells[name] = instance[1]
        pins = {}
        for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)", instance[3]):
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                pins.update({f"{pin}[{len(bits) - 1 - number}]": bit for number, bit in enumerate(bits) if bit})
            elif net:
                pins[pin] = unescape(net).replace(" ", "")
        connections[name] = pins
    for pins in connections.values():
        for pin, net in pins.items():
            seen = 0
            while net in aliases and seen < 100:
                net, seen = aliases[net], seen + 1
            pins[pin] = net
    return ports, cells, connections


def read_def(path):
    text = read_text(path)
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
        if not found:
            raise Broken(f"{path} has no {name} section")
        sections[name] = found[1]
    cells, connections, ports, port_nets = {}, {}, {}, {}
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[unescape(words[1])] = words[2]
            connections[unescape(words[1])] = {}
    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            net = words[words.index("NET") + 1] if "NET" in words else words[1]
            way = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "inout"
            ports[unescape(words[1])] = way
            port_nets[unescape(words[1])] = unescape(net)
    for statement in sections["NETS"].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = unescape(head[1])
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
            if owner == "PIN":
                port_nets[unescape(pin)] = net
            elif unescape(owner) in connections:
                connections[unescape(owner)][unescape(pin)] = net
            else:
                raise Broken(f"{path}: the net {net} names the unknown instance {owner}")
    return {port_nets.get(port, port): way for port, way in ports.items()}, cells, connections


# RUN FILES
def read_instances(path):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Broken(f"{path} lacks its header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Broken(f"{path} line {number} cannot be read: '{line[:100]}'")
        # The timer's internal power tables can give an idle cell a few attowatts below zero.
        if any(value != value or value < -1e-12 for value in values) or abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            raise Broken(f"{path} line {number}: the parts do not add up to the total, or one is negative")
        rows[fields[0]] = (fields[1], *values[:3])
    if not rows:
        raise Broken(f"{path} holds no instance")
    return rows


def read_activity(path):
    found = {}
    pattern = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}\s*')
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line)
        try:
            rate, duty = float(match[2]), float(match[3])
        except (TypeError, ValueError):
            raise Broken(f"{path} line {number} cannot be read: '{line[:100]}'")
        if rate < 0 or not 0 <= duty <= 1:
            raise Broken(f"{path} line {number} holds a negative rate or a duty outside 0 to 1")
        found[unescape(match[1])] = (rate, duty)
    if not found:
        raise Broken(f"{path} holds no activity")
    return found


def read_libs_list(path):
    text = read_text(path)
    match = re.search(r"set ::so::libs \[list (.*?)\]\s*$", text, re.M)
    if not match:
        raise Broken(f"{path} does not set ::so::libs")
    return re.findall(r'"([^"]+)"', match[1])


def spec_power(config):
    """{macro: mW} from [power] macro_mw of the configuration or the files that it includes."""
    found, queue, seen = {}, [Path(config)], set()
    while queue:
        path = queue.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise Broken(f"{path} is missing")
        try:
            settings = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Broken(f"{path} cannot be read ({error})")
        found.update(settings.get("power", {}).get("macro_mw", {}))
        include = settings.get("include", [])
        queue += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
    return found


# REPORT
def write(path, header, rows):
    with open(path, "w") as file:
        file.write("\t".join(header) + "\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")


def table(title, header, rows, out, name):
    write(out / name, header, rows)
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    print(f"\n{title}")
    for row in [header, *rows]:
        print("  " + "  ".join(str(value).rjust(width) if number else str(value).ljust(width)
                               for number, (value, width) in enumerate(zip(row, widths))))


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit, SRAM and register clock.")
    parser.add_argument("run", help="output folder of the sign-off run")
    parser.add_argument("--out", required=True, help="folder for the TSV tables")
    parser.add_argument("--power", help="power folder (default RUN/power)")
    parser.add_argument("--activity", help="activity script (default RUN/activity/activity.tcl)")
    parser.add_argument("--report", help="run report (default RUN/report.json)")
    parser.add_argument("--netlist", help="final Verilog or DEF (default RUN/layout/final.v)")
    parser.add_argument("--config", default=str(ROOT / "signoff/voghera_enc.toml"), help="sign-off configuration that gives power.macro_mw")
    parser.add_argument("--clock", default="cclk", help="core clock port")
    args = parser.parse_args()
    run = Path(args.run)
    power_folder = Path(args.power or run / "power")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        breakdown(args, run, power_folder, out)
    except Broken as error:
        fail(str(error))


def breakdown(args, run, power_folder, out):
    # INPUTS
    report_path = Path(args.report or run / "report.json")
    try:
        report = json.loads(read_text(report_path))
        figures = report["figures"]
        total_mw, macro_mw = float(figures["power_mw"]), float(figures["macro_power_mw"])
    except (ValueError, KeyError, TypeError):
        raise Broken(f"{report_path} has no power_mw and macro_power_mw figures")
    rows = read_instances(power_folder / "instances.tsv")
    activity = read_activity(Path(args.activity or run / "activity/activity.tcl"))
    netlist = Path(args.netlist or run / "layout/final.v")
    ports, cell_of, connections = (read_def if netlist.suffix == ".def" else read_verilog)(netlist)
    macro_libs = sorted(power_folder.glob("macro*.lib"))
    if not macro_libs:
        raise Broken(f"{power_folder} holds no macro*.lib")
    macro_names = set()
    for path in macro_libs:
        macro_names |= set(re.findall(r'\bcell\s*\(\s*"?([\w$.]+)"?\s*\)', read_text(path)))
    libs = [path for path in read_libs_list(power_folder / "power.tcl") if Path(path).name not in {lib.name for lib in macro_libs}]
    used = set(cell_of.values()) | {row[0] for row in rows.values()}
    cells = read_libraries(list(macro_libs) + libs, used)
    specs = spec_power(args.config)

    # CONNECTIVITY
    unread = sorted({cell_of[name] for name, pins in connections.items() if pins and cell_of[name] not in cells})
    if unread:
        raise Broken(f"no Liberty file of power.tcl holds {', '.join(unread[:5])}")
    missing = sorted(set(cell_of) - set(rows))
    if missing:
        raise Broken(f"instances.tsv lacks {len(missing)} instances of the netlist, e.g. {missing[0]}")
    unknown = sorted(name for name in set(rows) - set(cell_of) if any(rows[name][1:]) and rows[name][0] in cells and cells[rows[name][0]].pins)
    if unknown:
        raise Broken(f"instances.tsv names {len(unknown)} instances with pins that the netlist lacks, e.g. {unknown[0]}")
    driver, loads = {}, defaultdict(list)
    for port, way in ports.items():
        if way == "input":
            driver[port] = (None, port)
    for name, pins in connections.items():
        cell = cells.get(cell_of[name])
        for pin, net in pins.items():
            direction = cell.pins.get(pin, {}).get("direction")
            if direction is None:
                direction = next((info["direction"] for bus, info in cell.pins.items() if pin.startswith(bus + "[")), "")
            if direction == "output":
                driver[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))

    def pin_activity(name, pin):
        found = activity.get(f"{name}.{pin}")
        if found is None:
            found = net_activity(connections[name].get(pin))
        return found

    def net_activity(net):
        if net is None:
            return None
        if net in activity:
            return activity[net]
        source = driver.get(net)
        if source and source[0] is not None and f"{source[0]}.{source[1]}" in activity:
            return activity[f"{source[0]}.{source[1]}"]
        return next((activity[f"{name}.{pin}"] for name, pin in loads.get(net, []) if f"{name}.{pin}" in activity), None)

    if args.clock not in activity:
        raise Broken(f"the activity has no entry for the clock port {args.clock}")
    clock_rate = activity[args.clock][0]
    if clock_rate <= 0:
        raise Broken(f"{args.clock} does not toggle in the activity")

    # CLOCK NETWORK
    clock_cells, others = set(), set()
    traced = {}

    def trace(net):
        """(root port or cell, clock gates from the net towards the root)."""
        if net in traced:
            return traced[net]
        traced[net] = ("loop", [])
        source = driver.get(net)
        if source is None:
            result = ("undriven", [])
        elif source[0] is None:
            result = (source[1], [])
        elif cells.get(cell_of[source[0]]) and not cells[cell_of[source[0]]].inputs:
            traced[net] = ("tied off", [])
            return traced[net]
        else:
            name = source[0]
            cell = cells.get(cell_of[name])
            clock_cells.add(name)
            if cell and cell.gate and cell.gate_clock:
                root, gates = trace(connections[name].get(cell.gate_clock))
                result = (root, [name] + gates)
            elif cell and cell.follower:
                result = trace(connections[name].get(cell.follower))
            else:
                others.add(name)
                result = (name, [])
        traced[net] = result
        return result

    registers = [name for name in connections if cells.get(cell_of[name]) and cells[cell_of[name]].register]
    macros = sorted(name for name in connections if cell_of[name] in macro_names)
    sinks = defaultdict(list)
    for name in registers + macros:
        cell = cells[cell_of[name]]
        for pin in cell.clock_pins or ([p for p in ("clk",) if p in connections[name]]):
            net = connections[name].get(pin)
            if net is not None:
                sinks[net].append((name, pin))
                trace(net)

    # CLASSES
    classes = dict.fromkeys(["SRAM clock pins", "SRAM fixed", "register clock pins", "registers",
                             "clock tree buffers and gates", "other logic", "leakage"], 0.0)
    by_unit = defaultdict(lambda: dict.fromkeys(["register", "clock", "logic", "macro"], 0.0))

    # Synthesis leaves most logic cells, and the hold and repair buffers, without a hierarchical name. Such a cell is
    # counted with the unit whose registers, macros or ports its fan-out reaches most often.
    reached, by_fanout = {}, Counter()

    def fanout_unit(net):
        if net in reached:
            return reached[net]
        reached[net] = None
        votes = Counter()
        for name, _ in loads.get(net, []):
            if "." in name:
                votes[name.split(".", 1)[0]] += 1
            elif name not in clock_cells and cells.get(cell_of[name]):
                for pin in cells[cell_of[name]].outputs:
                    unit = fanout_unit(connections[name].get(pin))
                    if unit:
                        votes[unit] += 1
        reached[net] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else None
        return reached[net]

    def unit_of(name):
        if "." in name:
            return name.split(".", 1)[0]
        if name in clock_cells:
            return "clock tree"
        cell = cells.get(cell_of.get(name, rows[name][0]))
        votes = Counter(fanout_unit(connections[name].get(pin)) for pin in (cell.outputs if cell and name in connections else []))
        votes.pop(None, None)
        if not votes:
            return "top"
        by_fanout[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        return by_fanout[name]

    sram_rows, notes, clock_energy = [], [], {}
    macro_extra = macro_mw / 1e3 - sum(sum(rows[name][1:]) for name in macros)
    macro_spec = sum(specs.get(cell_of[name], 0.0) for name in macros) / 1e3
    if abs(macro_extra - macro_spec) > max(1e-6, 1e-3 * macro_mw / 1e3):
        raise Broken(f"report.json counts {macro_extra * 1e3:.4f} mW over the macros' Liberty power, "
                     f"and power.macro_mw of {args.config} gives {macro_spec * 1e3:.4f} mW")
    for name in macros:
        cell = cells[cell_of[name]]
        internal, switching, leakage = rows[name][1:]
        clock_pin = next((pin for pin in cell.clock_pins), None) or "clk"
        clock_activity, enable_activity = pin_activity(name, clock_pin), pin_activity(name, "ce_in")
        if clock_activity is None:
            raise Broken(f"the activity has no entry for the clock of {name} ({connections[name].get(clock_pin)})")
        if enable_activity is None:
            raise Broken(f"the activity has no entry for the enable of {name} ({connections[name].get('ce_in')})")
        duty = lambda pin: (pin_activity(name, pin) or (0.0, 0.5))[1]
        density = lambda pin: (pin_activity(name, pin) or (0.0, 0.0))[0]
        energy = pin_energy(cell, clock_pin, duty, density, CLOCK_SLEW_S)
        clock_energy[cell_of[name]] = energy
        clock_w = energy * clock_activity[0]
        if clock_w > internal * 1.01:
            raise Broken(f"{name}: the clock pin's Liberty energy gives {clock_w * 1e3:.4f} mW, more than the "
                         f"{internal * 1e3:.4f} mW of internal power that the timer gives the macro")
        clock_w = min(clock_w, internal)
        fixed = internal + switching + leakage - clock_w + specs.get(cell_of[name], 0.0) / 1e3
        classes["SRAM clock pins"] += clock_w
        classes["SRAM fixed"] += fixed
        by_unit[unit_of(name)]["macro"] += clock_w + fixed
        sram_rows.append([name, cell_of[name], connections[name].get("ce_in", "-"), f"{enable_activity[1]:.4f}",
                          f"{clock_activity[0] / clock_rate:.4f}", milliwatts(clock_w), milliwatts(fixed)])

    notes.append("SRAM clock pins: the clk pin's internal_power in the macro view (" + ", ".join(
        f"{macro} {energy * 1e12:.4g} pJ" for macro, energy in sorted(clock_energy.items())) + " per toggle) times the pin's toggle rate")

    # Each register's internal power is split in the ratio of Liberty's clock-pin and data energies. The timer's figure
    # stays the total, because the run's files give no pin slews or loads.
    split, unconnected = {}, set()
    liberty_total = timer_total = quiet_liberty = quiet_timer = 0.0

    def pin_state(name, pin):
        found = pin_activity(name, pin)
        if found is None and connections[name].get(pin) is not None:
            raise Broken(f"the activity has no entry for {name}.{pin} or its net {connections[name][pin]}")
        if found is None:
            unconnected.add(f"{name}/{pin}")
            return (0.0, 0.5)
        return found

    for name in registers:
        cell = cells[cell_of[name]]
        internal = rows[name][1]
        duty = lambda pin: pin_state(name, pin)[1]
        density = lambda pin: pin_state(name, pin)[0]
        clock_w = sum(pin_energy(cell, pin, duty, density, CLOCK_SLEW_S) * density(pin) for pin in cell.clock_pins)
        data_w = sum(pin_energy(cell, pin, duty, density, DATA_SLEW_S) * density(pin) for pin in cell.inputs if pin not in cell.clock_pins)
        for pin in cell.outputs:
            load = sum(cells[cell_of[other]].pins.get(other_pin, {}).get("capacitance", 0.0)
                       for other, other_pin in loads.get(connections[name].get(pin), []) if cell_of[other] in cells)
            data_w += pin_energy(cell, pin, duty, density, CLOCK_SLEW_S, load) * density(pin)
        liberty_total += clock_w + data_w
        timer_total += internal
        if clock_w > 0 and not any(density(pin) for pin in cell.inputs + cell.outputs if pin not in cell.clock_pins):
            quiet_liberty += clock_w
            quiet_timer += internal
        split[name] = clock_w / (clock_w + data_w) if clock_w + data_w > 0 else 0.0
    gap = liberty_total / timer_total - 1 if timer_total else 0.0
    splitting = abs(gap) <= SPLIT_LIMIT
    if unconnected:
        notes.append(f"{len(unconnected)} register pins are unconnected and count as still, e.g. {sorted(unconnected)[0]}")
    if not splitting:
        notes.append(f"register internal power is not split: Liberty and the activity give {liberty_total * 1e3:.3f} mW "
                     f"against the timer's {timer_total * 1e3:.3f} mW, so 'registers' holds all of it")
    else:
        notes.append(f"register clock pins: each flop's internal power is split in Liberty's ratio of clock-pin to data "
                     f"energy at {CLOCK_SLEW_S * 1e12:g} ps clock slew")
        notes.append(f"Liberty gives {liberty_total * 1e3:.3f} mW for all flops against the timer's {timer_total * 1e3:.3f} mW, "
                     f"and {quiet_liberty * 1e3:.3f} against {quiet_timer * 1e3:.3f} mW for the idle flops (only the clock toggles)")

    for name, (_, internal, switching, leakage) in rows.items():
        if name in macros:
            continue
        unit = unit_of(name)
        classes["leakage"] += leakage
        if name in split:
            clock_w = internal * split[name] if splitting else 0.0
            classes["register clock pins"] += clock_w
            classes["registers"] += internal - clock_w + switching
            by_unit[unit]["register"] += internal + switching + leakage
        elif name in clock_cells:
            classes["clock tree buffers and gates"] += internal + switching
            by_unit[unit]["clock"] += internal + switching + leakage
        else:
            classes["other logic"] += internal + switching
            by_unit[unit]["logic"] += internal + switching + leakage

    if by_fanout:
        watts = sum(sum(rows[name][1:]) for name in by_fanout)
        notes.append(f"{len(by_fanout)} cells without a hierarchical name ({watts * 1e3:.3f} mW) count with the unit "
                     f"that their fan-out reaches")
    total = sum(classes.values())
    if abs(total * 1e3 - total_mw) > max(1e-3, 5e-4 * total_mw):
        raise Broken(f"the classes add up to {total * 1e3:.4f} mW, and report.json gives power_mw {total_mw:.4f}")
    if not splitting:
        classes.pop("register clock pins")
    timer_groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0}
    for name, (_, internal, switching, leakage) in rows.items():
        if name not in macros:
            group = "sequential" if name in split else "clock" if name in clock_cells else "combinational"
            timer_groups[group] += internal + switching + leakage
    notes.append("report.json by the timer's groups: " + ", ".join(
        f"{group} {figures.get(f'{group}_power_mw', float('nan')):.3f} mW (here {watts * 1e3:.3f})" for group, watts in timer_groups.items()))

    # REGISTER CLOCKS
    leaf_rows, gate_flops, root_flops, full_flops = [], defaultdict(list), Counter(), Counter()
    for net, pins in sorted(sinks.items()):
        flops = [name for name, _ in pins if name in split]
        if not flops:
            continue
        root, gates = trace(net)
        rates = [pin_activity(name, pin) for name, pin in pins if name in split]
        if any(rate is None for rate in rates):
            raise Broken(f"the activity has no entry for the clock net {net}")
        rate = max(rate[0] for rate in rates)
        port_rate = activity.get(root, (0.0, 0.0))[0]
        root_flops[root] += len(flops)
        if port_rate and rate >= FULL_RATE * port_rate:
            full_flops[root] += len(flops)
        units = Counter(unit_of(name) for name in flops)
        leaf_rows.append([net, root, gates[0] if gates else "-", len(flops), f"{rate / clock_rate:.4f}",
                          ",".join(unit for unit, _ in units.most_common(3))])
        if gates:
            gate_flops[gates[0]] += [rate / clock_rate] * len(flops)
    if "undriven" in root_flops or "loop" in root_flops:
        raise Broken("some register clock nets have no driver or form a loop")

    # PRINT
    print(f"power of {run}: {total_mw:.4f} mW in report.json ({report.get('verdict', 'no verdict')}), "
          f"{len(rows)} instances, {len(activity)} activity entries, {args.clock} at {clock_rate / 2e6:.1f} MHz")
    table("Power by class", ["class", "mW", "share"],
          [[name, milliwatts(watts), f"{100 * watts / total:.1f}%"] for name, watts in classes.items()]
          + [["total", milliwatts(total), "100.0%"]], out, "classes.tsv")
    unit_rows = sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))
    table("Power by unit (mW, leakage in each part)", ["unit", "total", "register", "clock", "logic", "macro"],
          [[unit, milliwatts(sum(parts.values()))] + [milliwatts(value) for value in parts.values()] for unit, parts in unit_rows],
          out, "units.tsv")
    table(f"SRAM enables and clocks (rate against {args.clock})", ["instance", "macro", "ce_in net", "enable duty",
          "clock rate", "clock pin mW", "fixed mW"], sram_rows, out, "srams.tsv")

    write(out / "clock_nets.tsv", ["net", "root", "gate", "flops", "rate", "units"], leaf_rows)
    groups = defaultdict(lambda: [0, 0])
    for net, root, gate, count, rate, _ in leaf_rows:
        groups[(root, "gated" if gate != "-" else "free", rate)][0] += 1
        groups[(root, "gated" if gate != "-" else "free", rate)][1] += count
    table(f"Register clock nets by rate against {args.clock} (each net in clock_nets.tsv)",
          ["root", "kind", "rate", "nets", "flops"],
          [[*key, *value] for key, value in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], -float(item[0][2])))],
          out, "clock_rates.tsv")
    totals = [[root, count, full_flops[root], f"{100 * full_flops[root] / count:.1f}%"] for root, count in root_flops.most_common()]
    table("Registers by clock root", ["root", "flops", "every cycle", "share"], totals, out, "register_roots.tsv")
    # A gate that synthesis added has no hierarchical name, so it counts with the unit of its flops.
    gate_units = defaultdict(Counter)
    for net, root, gate, count, rate, units in leaf_rows:
        if gate != "-":
            for unit in units.split(","):
                gate_units[gate][unit] += count
    grouped = defaultdict(list)
    for gate, duties in gate_flops.items():
        votes = gate_units.get(gate)
        unit = gate.split(".", 1)[0] if "." in gate else (min(votes, key=lambda name: (-votes[name], name)) if votes else "top")
        grouped[unit].append(duties)
    gate_rows = []
    for unit, lists in sorted(grouped.items()):
        duties = [duty for duty_list in lists for duty in duty_list]
        gate_rows.append([unit, len(lists), len(duties), f"{sum(duties) / len(duties):.4f}", f"{min(duties):.4f}", f"{max(duties):.4f}"])
    table(f"Flops behind clock gates, by unit (clock duty against {args.clock})",
          ["unit", "gates", "flops", "mean duty", "least", "most"], gate_rows, out, "gated_flops.tsv")
    if others:
        notes.append(f"clock nets end at {len(others)} cells that are neither buffers nor gates, e.g. {sorted(others)[0]}")
    print(f"\n{args.clock} flops clocked every cycle: {full_flops[args.clock]} of {root_flops.get(args.clock, 0)}")
    print(f"classes add up to {total * 1e3:.4f} mW, and report.json gives {total_mw:.4f} mW")
    for note in notes:
        print(f"note: {note}")


if __name__ == "__main__":
    main()
