#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 8
CONSTANT = "<constant>"


class Unreadable(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# CELL MODELS
# Output pins of every module in the given model files
def read_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b(.*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)", body, flags=re.S):
                declaration = re.sub(r"\[[^\]]*\]", "", declaration)
                pins.update(word for word in re.findall(r"[A-Za-z_]\w*", declaration)
                            if word not in ("logic", "reg", "wire", "signed"))
            outputs[name] = pins
    return outputs


# NETLIST
# Connections of a pin, one net a bit, most significant bit first
def connection_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Unreadable(f"concatenation {expression[:40]}")
        return [plain(part) for part in expression[1:-1].split(",")]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", expression):
        return [CONSTANT]
    return [plain(expression)]


def read_pins(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", body[start:])
        if not match:
            raise Unreadable(f"pin list near {body[start:start + 40]}")
        cursor = start + match.end()
        depth = 1
        while depth:
            if cursor >= len(body):
                raise Unreadable(f"pin {match.group(1)} has no end")
            if body[cursor] == "\\":
                while cursor < len(body) and not body[cursor].isspace():
                    cursor += 1
                continue
            depth += {"(": 1, ")": -1}.get(body[cursor], 0)
            cursor += 1
        pins[match.group(1)] = connection_nets(body[start + match.end():cursor - 1])
        position = cursor


class Design:
    def __init__(self, netlist, cell_models, macro_models):
        self.outputs = read_outputs(cell_models + macro_models)
        self.macros = set(read_outputs(macro_models))
        self.cells = {}
        self.ports = set()
        self.vector_bits = set()
        for statement in open(netlist).read().split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "wire", "inout", "endmodule")):
                continue
            if statement.startswith(("input", "output")):
                name = plain(statement.split()[-1])
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                if width:
                    low, high = sorted((int(width.group(1)), int(width.group(2))))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    bits = [name]
                if statement.startswith("input"):
                    self.ports.update(bits)
                self.vector_bits.update(bit for bit in bits if "[" in bit)
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                raise Unreadable(f"{netlist}: statement {statement[:60]}")
            self.cells[plain(match.group(2))] = (match.group(1), read_pins(match.group(3)))
        if not self.cells:
            raise Unreadable(f"{netlist} has no cells")
        unknown = sorted({cell for cell, _ in self.cells.values() if cell not in self.outputs})
        if unknown:
            raise Unreadable(f"{len(unknown)} cells of {netlist} have no model, such as {unknown[0]}")

        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in self.outputs[cell]:
                        self.driver[net] = name
                    else:
                        self.loads[net].append(name)

    def inputs(self, name):
        cell, pins = self.cells[name]
        return {pin: nets for pin, nets in pins.items() if pin not in self.outputs[cell]}

    def is_flop(self, name):
        cell, pins = self.cells[name]
        return "CLK" in pins and "QN" in self.outputs[cell]

    def is_state(self, name):
        return self.cells[name][0] in self.macros or self.is_flop(name)

    def output_net(self, name):
        nets = self.cells[name][1].get("QN", [])
        return nets[0] if nets else None

    def nets(self):
        return sorted({net for _, pins in self.cells.values() for nets in pins.values() for net in nets} - {CONSTANT})

    def net_reference(self, net):
        return "dut." + (net if net in self.vector_bits else reference(net))


# CHAIN RECORD
# Flops of each chain with their edges, and the clock of every flop
def read_chains(path):
    chains = defaultdict(list)
    clock_of = {}
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 3)
        if len(words) != 4 or not words[0].isdigit() or words[2] not in ("rise", "fall"):
            raise Unreadable(f"{path}:{number} is not a row of chain, clock, edge and instance")
        name = plain(words[3].strip().strip("{}"))
        chains[int(words[0])].append((words[2], name))
        clock_of[name] = words[1]
    return chains, clock_of


# STATE THAT THE LOAD DOES NOT SET
# The test program can rely on no flop outside the chains and on no SRAM output, except a flop
# that the load itself fills from tie cells or from a reset input, which the test program holds
# released as the capture bench does (a reset synchronizer with its reset released).
HELD_PORTS = {"cclk_rst_n", "tclk0_rst_n", "tclk1_rst_n", "hclk_rst_n"}


def unset_state(design, chained):
    def constant(net):
        while net in design.driver:
            name = design.driver[net]
            inputs = [nets for nets in design.inputs(name).values() if nets]
            if not inputs:
                return True
            if design.is_flop(name):
                return name in settled
            if len(inputs) != 1 or len(inputs[0]) != 1:
                return False
            net = inputs[0][0]
        return net in HELD_PORTS and net in design.ports

    outside = [name for name in design.cells
               if design.is_flop(name) and name not in chained and design.output_net(name) is not None]
    settled = set()
    while True:
        more = {name for name in outside if name not in settled
                and "SI" not in design.cells[name][1] and constant(design.cells[name][1]["D"][0])}
        if not more:
            break
        settled |= more
    silent = sum(1 for name in design.cells
                 if design.is_flop(name) and name not in chained and design.output_net(name) is None)
    memories = sorted(name for name in design.cells if design.cells[name][0] in design.macros)
    return sorted(set(outside) - settled), sorted(settled), silent, memories


def prepare(args):
    design = Design(args.netlist, args.cells, args.macros)
    chains, _ = read_chains(args.chains)
    chained = {name for flops in chains.values() for _, name in flops}
    unset, settled, silent, memories = unset_state(design, chained)

    lines = ["task automatic forget_flops(input bit on);", "  if (on) begin"]
    for name in unset:
        for pin in ("D", "SI"):
            if pin in design.cells[name][1]:
                lines.append(f"    force dut.{reference(name)}.{pin} = 1'bx;")
    lines += ["  end else begin"]
    for name in unset:
        for pin in ("D", "SI"):
            if pin in design.cells[name][1]:
                lines.append(f"    release dut.{reference(name)}.{pin};")
    lines += ["  end", "endtask", "", "task automatic forget_memories(input bit on);", "  if (on) begin"]
    lines += [f"    force dut.{reference(name)}.rd_out = 'x;" for name in memories]
    lines += ["  end else begin"]
    lines += [f"    release dut.{reference(name)}.rd_out;" for name in memories]
    lines += ["  end", "endtask", "", "task automatic sample_nets(input string label);",
              '  $write("CAPTURE nets %s ", label);']
    nets = design.nets()
    for start in range(0, len(nets), 200):
        part = nets[start:start + 200]
        lines.append(f'  $write("{"%b" * len(part)}", {", ".join(design.net_reference(net) for net in part)});')
    lines += ['  $write("\\n");', "endtask"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as out:
        out.write("\n".join(nets) + "\n")

    print(f"scan capture: {len(unset)} flops outside the chains and {len(memories)} SRAM outputs are made "
          f"unknown after the load, {len(settled)} flops set by tie cells or held resets keep their value, "
          f"{silent} flops drive no net")
    return 0


# BENCH LOG
# Every capture run, named "all" or after the clock pulsed alone: the scan streams of every chain,
# and the values of the design's nets just before the falling edge, just before the rising edge
# and after the capture
def read_log(path, nets):
    runs = {}
    run = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["CAPTURE", "run"] and len(words) == 3:
            if words[2] in runs:
                raise Unreadable(f"{path} holds two runs named {words[2]}")
            run = runs[words[2]] = {"sent": {}, "seen": {}, "snapshots": {}, "done": False}
        elif words[:1] == ["CAPTURE"] and run is None:
            raise Unreadable(f"{path} gives bench lines before the first run")
        elif words[:2] in (["CAPTURE", "sent"], ["CAPTURE", "seen"]) and len(words) == 4:
            run[words[1]][int(words[2])] = words[3]
        elif words[:2] == ["CAPTURE", "nets"] and len(words) == 4:
            if len(words[3]) != len(nets):
                raise Unreadable(f"{path} gives {len(words[3])} net values for {len(nets)} nets")
            run["snapshots"][words[2]] = {net: "x" if value in "xz" else value
                                          for net, value in zip(nets, words[3])}
        elif words[:2] == ["CAPTURE", "done"]:
            run["done"] = True
    complete = {}
    for name, run in runs.items():
        if not run["done"] or set(run["snapshots"]) != {"fall", "rise", "after"} \
                or len(run["sent"]) != CHAINS or len(run["seen"]) != CHAINS:
            raise Unreadable(f"{path} holds no complete run {name}")
        complete[name] = (run["snapshots"], run["sent"], run["seen"])
    return complete


# The flop under test by its RTL name, which synthesis may have given a suffix ($_DFFE_PP_)
def find_flop(design, name, netlist):
    name = plain(name)
    if name in design.cells:
        found = [name]
    else:
        found = [cell for cell in design.cells if cell.startswith(name + "$")]
    if len(found) != 1 or not design.is_flop(found[0]) or design.output_net(found[0]) is None:
        raise Unreadable(f"{name} is not a flop of {netlist} with a connected output"
                         + (f" ({len(found)} instances match)" if len(found) > 1 else ""))
    return found[0]


def judge(args):
    design = Design(args.netlist, args.cells, args.macros)
    chains, clock_of = read_chains(args.chains)
    nets = open(args.nets).read().split()
    if nets != design.nets():
        raise Unreadable(f"{args.nets} does not list the nets of {args.netlist}")
    runs = read_log(args.log, nets)
    clocks = list(dict.fromkeys(clock_of[name] for index in sorted(chains) for _, name in chains[index]))
    missing = [run for run in ["all"] + clocks if run not in runs]
    if missing:
        raise Unreadable(f"{args.log} holds no capture run with {' or '.join(missing)}")
    flop = find_flop(design, args.flop, args.netlist)

    # BIT PACKER RESULT FLOPS
    # The flops of the packer that the flop under test reaches through logic alone in one capture
    fed = set()
    stack = [design.output_net(flop)]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for name in design.loads[net]:
            if design.is_state(name):
                fed.add(name)
            else:
                cell, pins = design.cells[name]
                stack.extend(n for pin in design.outputs[cell] for n in pins.get(pin, []))
    packer = plain(args.packer).rstrip(".")
    results = sorted(name for name in fed if name.startswith(packer + "."))

    failed = []
    figures = {}
    passed, figures["every clock"] = judge_run(design, chains, clock_of, runs, "all", flop, packer, results,
                                               args.chains, args.report, args.most_x)
    if not passed:
        failed.append("every clock")
    stem, suffix = os.path.splitext(args.report)
    for clock in clocks:
        print(f"scan capture with {clock} alone:")
        passed, figures[f"{clock} alone"] = judge_run(design, chains, clock_of, runs, clock, flop, packer, results,
                                                      args.chains, f"{stem}_{clock}{suffix}", args.most_x)
        if not passed:
            failed.append(f"{clock} alone")

    # FIGURES
    bound = f"at most {args.most_x}" if args.most_x is not None else "no bound given"
    print(f"scan capture figures: flops that capture X ({bound}), their sources, flops with an unknown "
          f"clock edge (none allowed) and the clock gates in front of them")
    for name, (unknown, sources, blind, gates) in figures.items():
        print(f"  {name}: {unknown} capture X from {sources} sources, {blind} with an unknown clock edge "
              f"behind {gates} gates")

    if failed:
        print(f"FAIL scan capture: {len(failed)} of {1 + len(clocks)} captures failed ({', '.join(failed)})")
        return 1
    print(f"PASS scan capture: every clock together and each of {', '.join(clocks)} alone")
    return 0


# With one clock pulsed, every flop of the other clocks must see no clock edge and be unloaded as
# loaded. The flop under test is judged in the run of its own clock as well.
def judge_run(design, chains, clock_of, runs, run, flop, packer, results, chain_record, report_path, most_x):
    snapshots, sent, seen = runs[run]
    before = snapshots["fall"]
    after = snapshots["after"]
    alone = run != "all"
    every = runs["all"][0]
    failures = []

    def clock_values(name):
        nets = design.cells[name][1].get("CLK", [])
        if not nets or nets[0] == CONSTANT:
            return ("0", "0", "0")
        return tuple(snapshots[label][nets[0]] for label in ("fall", "rise", "after"))

    def still(name):
        values = clock_values(name)
        return "x" not in values and len(set(values)) == 1

    # LOAD AND UNLOAD
    # With falling-edge flops at the head of a chain, every rising-edge flop holds the bit sent one
    # cycle later than without them, and the last falling-edge flop is overwritten before the
    # unload can pass it on.
    position = {}
    edge_of = {}
    loaded = {}
    read = {}
    pulsed_read = 0
    kept_count = 0
    for index in range(CHAINS):
        flops = chains.get(index, [])
        length = len(flops)
        cycles = len(sent[index])
        falling = sum(1 for edge, _ in flops if edge == "fall")
        if any(edge == "fall" for edge, _ in flops[falling:]):
            failures.append(f"chain {index} has falling-edge flops after rising-edge ones")
        if length == 0 or cycles < length or len(seen[index]) < length:
            failures.append(f"chain {index} has {length} flops and {cycles} shift cycles")
            continue
        load_wrong = []
        read_wrong = []
        unreached = []
        moved = []
        changed = []
        unknown = 0
        clocked = 0
        held = 0
        would_change = 0
        for place, (edge, name) in enumerate(flops):
            position[name] = (index, place)
            edge_of[name] = edge
            if name not in design.cells or not design.is_flop(name) or design.output_net(name) is None:
                load_wrong.append(name)
                continue
            net = design.output_net(name)
            bit = place if (edge == "fall" or falling == 0) else place - 1
            state = int(sent[index][cycles - 1 - bit]) ^ (place & 1)
            loaded[name] = before[net] == str(1 - state)
            if not loaded[name]:
                load_wrong.append(name)
            captured = after[net]
            # A flop whose clock is unknown at the capture edge holds an unknown value, though the
            # simulator keeps its old one where D equals Q. A clock gate with an unknown enable
            # gives such a clock.
            if clock_values(name)[2] == "x":
                captured = "x"
            unknown += captured == "x"
            pulsed = not alone or clock_of[name] == run
            readable = not (edge == "fall" and place == falling - 1)
            cycle = length - 1 - place - (1 if edge == "fall" else 0)

            # A flop of the pulsed clock must see that clock fall, and may be gated off before it rises.
            if alone and pulsed:
                values = clock_values(name)
                if "x" in values[:2] or values[0] == values[1]:
                    unreached.append(name)
                if (edge == "fall" and values[:2] == ("1", "0")) or (edge == "rise" and values[1:] == ("0", "1")):
                    clocked += 1
            if not pulsed:
                if still(name):
                    held += 1
                else:
                    moved.append(name)
                would_change += every["after"][net] != every["fall"][net]
                unloaded = not readable or seen[index][cycle] == str((1 - state) ^ ((length - 1 - place) & 1))
                if captured != before[net] or not unloaded:
                    changed.append(name)
                continue
            if not readable:
                continue
            expected = "x" if captured == "x" else str(int(captured) ^ ((length - 1 - place) & 1))
            read[name] = seen[index][cycle] == expected
            # Behind an unknown clock the unload may also show the value that the simulator kept.
            if captured == "x" and after[net] != "x":
                read[name] = read[name] or seen[index][cycle] == str(int(after[net]) ^ ((length - 1 - place) & 1))
            if not read[name]:
                read_wrong.append(name)

        clock = clock_of[flops[0][1]]
        if not alone:
            print(f"  chain {index}: {length} flops, {length - len(load_wrong)} loaded as sent, "
                  f"{length - len(read_wrong) - (1 if falling else 0)} read out as captured, {unknown} captured X")
        elif clock == run:
            pulsed_read += length - len(read_wrong) - (1 if falling else 0)
            print(f"  chain {index} ({clock}, pulsed): {length} flops, {length - len(load_wrong)} loaded as sent, "
                  f"{clocked} clocked, {length - len(read_wrong) - (1 if falling else 0)} read out as captured, "
                  f"{unknown} captured X")
        else:
            kept_count += length - len(changed)
            print(f"  chain {index} ({clock}, held): {length} flops, {length - len(load_wrong)} loaded as sent, "
                  f"{held} with a still clock, {length - len(changed)} kept and unloaded as loaded "
                  f"({would_change} changed in the capture with every clock)")
        label = f"flops of chain {index}" if not alone else f"{clock} flops of chain {index}"
        if load_wrong:
            failures.append(f"{len(load_wrong)} {label} are not loaded as sent, first {load_wrong[0]}")
        if read_wrong:
            failures.append(f"{len(read_wrong)} {label} are not read out as captured, first {read_wrong[0]}")
        if unreached:
            failures.append(f"{len(unreached)} {label} see no {run} edge, first {unreached[0]}")
        if moved:
            failures.append(f"{len(moved)} {label} see a clock edge with {run} alone, first {moved[0]}")
        if changed:
            failures.append(f"{len(changed)} {label} are not unloaded as loaded with {run} alone, first {changed[0]}")

    # FLOP UNDER TEST
    # A flop in no chain belongs to the clock that moved its clock pin.
    judged = not alone or clock_of.get(flop, None if still(flop) else run) == run
    flop_net = design.output_net(flop)
    if judged and flop in position:
        index, place = position[flop]
        length = len(chains[index])
        cycle = length - 1 - place
        print(f"  {flop}: chain {index} flop {place + 1} of {length}, QN {before[flop_net]} after the load "
              f"({'as sent' if loaded.get(flop) else 'not as sent'}), {after[flop_net]} after the capture, "
              f"{seen[index][cycle]} in unload cycle {cycle} ({'as captured' if read.get(flop) else 'not as captured'})")
        if not loaded.get(flop) or not read.get(flop):
            failures.append(f"{flop} is not loaded and read by shift")
    elif judged:
        print(f"  {flop}: in no chain, QN {before[flop_net]} after the load, {after[flop_net]} after the capture")
        failures.append(f"{flop} is in no chain of {chain_record}")

    # SOURCES OF X
    # An unknown at a flop is followed back along unknown nets to the flops, SRAM outputs and
    # ports where it starts. A gate whose inputs are all known but whose output is not (the latch
    # of a clock gate) is a source itself. With one clock pulsed, a flop whose clock stood still
    # captured nothing.
    memo = {}

    def sources(start, label):
        values = snapshots[label]
        found = set()
        stack = [start]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if (label, net) in memo:
                found |= memo[(label, net)]
            elif net in design.ports:
                found.add(f"port {net}")
            elif net not in design.driver:
                found.add(f"undriven {net}")
            elif design.is_state(design.driver[net]):
                found.add(design.driver[net])
            else:
                name = design.driver[net]
                unknown = [n for nets in design.inputs(name).values() for n in nets
                           if n != CONSTANT and values[n] == "x"]
                if not unknown:
                    found.add(name)
                stack.extend(unknown)
        memo[(label, start)] = frozenset(found)
        return found

    def capture_sources(name):
        cell = design.cells[name][0]
        label = edge_of.get(name, "fall" if cell.startswith(("SDFL", "DFFL")) else "rise")
        values = snapshots[label]
        watched = design.inputs(name)
        if "SE" in watched and "SI" in watched and watched["SE"]:
            enable = values[watched["SE"][0]]
            if enable == "0":
                del watched["SI"]
            elif enable == "1":
                del watched["D"]
        found = set()
        for nets in watched.values():
            for net in nets:
                if net != CONSTANT and values[net] == "x":
                    found |= sources(net, label)
        clock = design.cells[name][1].get("CLK", [])
        if clock and clock[0] != CONSTANT and snapshots["after"][clock[0]] == "x":
            found |= sources(clock[0], "after")
        return found or {name}

    unknown_flops = {}
    for name in design.cells:
        if design.is_flop(name) and design.output_net(name) is not None \
                and (after[design.output_net(name)] == "x" or "x" in clock_values(name)) \
                and not (alone and still(name)):
            unknown_flops[name] = capture_sources(name)

    # UNKNOWN CLOCK EDGES
    # A flop whose clock pin is unknown in any sample of the capture has no known edge, and a test
    # program would have to mask it for that clock. Its clock net is followed back through buffers
    # and inverters to the gate in front of it, whose enable is judged while its latch is open
    # (clock low, before the rising edge).
    def clock_gate(name):
        nets = design.cells[name][1].get("CLK", [])
        net = nets[0] if nets else CONSTANT
        while net in design.driver:
            driver = design.driver[net]
            cell = design.cells[driver][0]
            inputs = [n for nets in design.inputs(driver).values() for n in nets if n != CONSTANT]
            if cell.startswith("ICG") or len(inputs) != 1:
                return driver
            net = inputs[0]
        return f"port {net}" if net in design.ports else f"undriven {net}"

    blind = sorted(name for name in unknown_flops if "x" in clock_values(name))
    gates = defaultdict(list)
    for name in blind:
        gates[clock_gate(name)].append(name)
    enable_sources = {}
    for gate in gates:
        found = set()
        if gate in design.cells:
            values = snapshots["rise"]
            for pin, nets in design.inputs(gate).items():
                if pin != "CLK":
                    for net in nets:
                        if net != CONSTANT and values[net] == "x":
                            found |= sources(net, "rise")
        enable_sources[gate] = sorted(found) or [gate]
    print(f"  {len(blind)} flops see an unknown clock edge, behind {len(gates)} clock gates")
    for gate in sorted(gates, key=lambda g: (-len(gates[g]), g)):
        listed = enable_sources[gate]
        more = f" and {len(listed) - 3} more" if len(listed) > 3 else ""
        print(f"    {gate}: {len(gates[gate])} flops, such as {gates[gate][0]}, enable unknown from "
              f"{', '.join(listed[:3])}{more}")
    if blind:
        gate = clock_gate(blind[0])
        failures.append(f"{len(blind)} flops see an unknown clock edge behind {len(gates)} clock gates, "
                        f"first {blind[0]} behind {gate}, whose enable is unknown from {enable_sources[gate][0]}")

    def kind(source):
        if source not in design.cells:
            return source.split(" ")[0]
        if design.cells[source][0] in design.macros:
            return "SRAM"
        if not design.is_flop(source):
            return "gate"
        if source in position:
            return "chain-flop"
        return "unchained-scan-flop" if "SI" in design.cells[source][1] else "non-scan-flop"

    reach = defaultdict(int)
    for found in unknown_flops.values():
        for source in found:
            reach[source] += 1
    print(f"  {len(unknown_flops)} flops capture X, from {len(reach)} sources")
    by_kind = defaultdict(lambda: [0, set()])
    for source, count in reach.items():
        by_kind[kind(source)][0] += 1
    for name, found in unknown_flops.items():
        for source in found:
            by_kind[kind(source)][1].add(name)
    for name in sorted(by_kind):
        print(f"    {name}: {by_kind[name][0]} sources reach {len(by_kind[name][1])} flops")

    with open(report_path, "w") as report:
        for source in sorted(reach, key=lambda s: (kind(s), s)):
            report.write(f"source {kind(source)} {source} {reach[source]}\n")
        for name in sorted(unknown_flops):
            where = f"chain {position[name][0]} flop {position[name][1] + 1}" if name in position else "no chain"
            report.write(f"flop {name} ({where}) {' '.join(sorted(unknown_flops[name]))}\n")
        for gate in sorted(gates):
            for name in gates[gate]:
                report.write(f"clock {name} {gate} {' '.join(enable_sources[gate])}\n")

    if most_x is not None and len(unknown_flops) > most_x:
        failures.append(f"{len(unknown_flops)} flops capture X, more than {most_x}")

    # PACKER VERDICT
    if judged:
        tainted = [name for name in results if flop in unknown_flops.get(name, ())]
        print(f"  {packer}: {len(results)} result flops fed by {flop}, {len(tainted)} capture X from it")
        if not results:
            failures.append(f"{flop} feeds no flop of {packer}")
        if tainted:
            failures.append(f"X from {flop} reaches {len(tainted)} result flops of {packer}, such as {tainted[0]}")
        if flop in reach:
            failures.append(f"{flop} is a source of X at {reach[flop]} flops")

    verdict = f"scan capture with {run} alone" if alone else "scan capture"
    figures = (len(unknown_flops), len(reach), len(blind), len(gates))
    if failures:
        for failure in failures:
            print(f"FAIL {verdict}: {failure}")
        return False, figures
    if not alone:
        print(f"PASS scan capture: {flop} loaded and read by shift and the source of no X, "
              f"{len(unknown_flops)} flops capture X from {len(reach)} other sources, every clock edge known")
        return True, figures
    under_test = f"{flop} loaded and read by shift and the source of no X, " if judged else ""
    print(f"PASS {verdict}: {under_test}{pulsed_read} {run} flops read out as captured, {kept_count} flops "
          f"of the other clocks kept their loaded value, {len(unknown_flops)} flops capture X from {len(reach)} sources, "
          f"every clock edge known")
    return True, figures


def main():
    parser = argparse.ArgumentParser(description="Scan load, capture and unload of a netlist.")
    steps = parser.add_subparsers(dest="step", required=True)
    for step in ("prepare", "judge"):
        command = steps.add_parser(step)
        command.add_argument("--netlist", required=True)
        command.add_argument("--chains", required=True)
        command.add_argument("--cells", nargs="+", required=True, help="cell models")
        command.add_argument("--macros", nargs="+", required=True, help="SRAM models")
        command.add_argument("--nets", required=True, help="nets in the order that the bench samples them")
    steps.choices["prepare"].add_argument("--out", required=True, help="the bench's tasks for the netlist")
    judging = steps.choices["judge"]
    judging.add_argument("--log", required=True)
    judging.add_argument("--flop", required=True, help="flop that must be loaded and read by shift and send no X")
    judging.add_argument("--packer", required=True, help="instance of the bit packer that the flop feeds")
    judging.add_argument("--report", required=True, help="flops that capture X, with their sources")
    judging.add_argument("--most-x", type=int, help="most flops that may capture X in any one capture")
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL scan capture: cannot be judged, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
