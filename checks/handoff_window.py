#!/usr/bin/env python3
import argparse
import re
import sys

WINDOW = 400.0  # ps, data valid 200 ps either side of each tclkN edge
LANE_PORT = re.compile(r"^tile(\d+)_(data|ctrl)(\[\d+\])?$")
ARCS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")


class LibertyError(Exception):
    pass


# LIBERTY READER
# Groups become (kind, arguments, attributes, children); attributes keep their raw text.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise LibertyError(f"cannot read the text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, continuation, quoted, mark, word = match.groups()
        if comment or continuation:
            continue
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        elif word is not None:
            yield ("word", word)


def parse(text):
    stream = list(tokens(text))
    at = 0

    def expect(mark):
        nonlocal at
        if at >= len(stream) or stream[at] != ("mark", mark):
            found = stream[at] if at < len(stream) else "end of file"
            raise LibertyError(f"expected '{mark}', found {found}")
        at += 1

    def statement():
        nonlocal at
        kind, name = stream[at]
        if kind != "word":
            raise LibertyError(f"expected a name, found {name!r}")
        at += 1
        if stream[at] == ("mark", ":"):
            at += 1
            value = []
            while stream[at] != ("mark", ";"):
                value.append(stream[at][1])
                at += 1
            at += 1
            return ("attribute", name, " ".join(value))
        expect("(")
        arguments = []
        while stream[at] != ("mark", ")"):
            if stream[at] != ("mark", ","):
                arguments.append(stream[at][1])
            at += 1
        at += 1
        if at < len(stream) and stream[at] == ("mark", "{"):
            at += 1
            group = {"kind": name, "arguments": arguments, "attributes": {}, "complex": {}, "children": []}
            while stream[at] != ("mark", "}"):
                item = statement()
                if item[0] == "attribute":
                    group["attributes"][item[1]] = item[2]
                elif item[0] == "complex":
                    group["complex"][item[1]] = item[2]
                else:
                    group["children"].append(item[1])
            at += 1
            return ("group", group)
        if at < len(stream) and stream[at] == ("mark", ";"):
            at += 1
        return ("complex", name, arguments)

    kind, library = statement()
    if kind != "group" or library["kind"] != "library":
        raise LibertyError("the file holds no library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


# TABLES
def table(group, templates):
    template = templates.get(group["arguments"][0] if group["arguments"] else "", {})
    index_1 = group["complex"].get("index_1", template.get("index_1"))
    index_2 = group["complex"].get("index_2", template.get("index_2"))
    values = group["complex"].get("values")
    if values is None:
        raise LibertyError(f"{group['kind']} has no values")
    rows = [numbers(row) for row in values]
    if group["arguments"] and group["arguments"][0] == "scalar":
        return [0.0], [0.0], rows
    if index_1 is None or index_2 is None:
        raise LibertyError(f"{group['kind']} ({group['arguments']}) lacks an index")
    index_1 = numbers(" ".join(index_1))
    index_2 = numbers(" ".join(index_2))
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        raise LibertyError(f"{group['kind']} has a table of the wrong size")
    return index_1, index_2, rows


def variables(group, templates):
    template = templates.get(group["arguments"][0] if group["arguments"] else "", {})
    return template.get("variable_1"), template.get("variable_2")


def worst_constraint(timing, templates, limit):
    """Largest setup or hold value in the tables, over both data edges and every
    table point whose clock and data transitions are both within limit."""
    worst = None
    for child in timing["children"]:
        if child["kind"] not in ("rise_constraint", "fall_constraint"):
            continue
        index_1, index_2, rows = table(child, templates)
        for row_index, row in enumerate(rows):
            for column_index, value in enumerate(row):
                if max(index_1[row_index], index_2[column_index]) > limit:
                    continue
                worst = value if worst is None else max(worst, value)
    if worst is None:
        raise LibertyError("a constraint arc has no table point within the transition limit")
    return worst


def pins(group):
    for child in group["children"]:
        if child["kind"] == "pin":
            yield child
        elif child["kind"] in ("bus", "bundle"):
            yield from pins(child)


def lane_ports(path, limit):
    with open(path) as handle:
        library = parse(handle.read())
    templates = {}
    for child in library["children"]:
        if child["kind"].endswith("_template"):
            entry = dict(child["attributes"])
            entry.update(child["complex"])
            templates[child["arguments"][0]] = entry
    cells = [child for child in library["children"] if child["kind"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"expected one cell, found {len(cells)}")
    found = {}
    for pin in pins(cells[0]):
        name = pin["arguments"][0]
        match = LANE_PORT.match(name)
        if not match:
            continue
        lane = int(match.group(1))
        clock = f"tclk{lane}"
        arcs = {}
        strangers = set()
        for timing in pin["children"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "")
            related = timing["attributes"].get("related_pin", "")
            if kind not in ARCS:
                continue
            if related != clock:
                strangers.add(f"{kind} to {related}")
                continue
            first, second = variables(timing["children"][0], templates) if timing["children"] else (None, None)
            if (first, second) not in (("related_pin_transition", "constrained_pin_transition"), (None, None)):
                raise LibertyError(f"{name} {kind}: unexpected table variables {first}, {second}")
            value = worst_constraint(timing, templates, limit)
            arcs[kind] = value if kind not in arcs else max(arcs[kind], value)
        found[name] = (lane, arcs, sorted(strangers))
    return found


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", metavar="CORNER=LIBERTY")
    parser.add_argument("--max-transition", type=float, default=float("inf"),
                        help="highest clock and data transition (ps) to read the tables at")
    options = parser.parse_args()

    failures = 0
    lanes_seen = set()
    limit = "every table point" if options.max_transition == float("inf") else \
        f"table points up to {options.max_transition:.0f} ps of transition"
    print(f"tile port window: setup and hold taken at the worst of {limit}, rise and fall data alike")
    for view in options.views:
        corner, _, path = view.partition("=")
        try:
            ports = lane_ports(path, options.max_transition)
        except (OSError, LibertyError, IndexError, ValueError) as error:
            print(f"FAIL {corner} {path}: {error}")
            failures += 1
            continue
        if not ports:
            print(f"FAIL {corner} {path}: no tile*_data or tile*_ctrl port")
            failures += 1
            continue

        by_lane = {}
        for name, (lane, arcs, strangers) in sorted(ports.items()):
            by_lane.setdefault(lane, []).append((name, arcs, strangers))
        for lane, entries in sorted(by_lane.items()):
            lanes_seen.add(lane)
            faults = []
            worst = {"setup": None, "hold": None, "window": None}
            for name, arcs, strangers in entries:
                missing = [kind for kind in ARCS if kind not in arcs]
                if missing:
                    faults.append(f"{name} lacks {' '.join(missing)} to tclk{lane}")
                if strangers:
                    faults.append(f"{name} has {', '.join(strangers)}")
                for edge in ("rising", "falling"):
                    if f"setup_{edge}" not in arcs or f"hold_{edge}" not in arcs:
                        continue
                    setup = arcs[f"setup_{edge}"]
                    hold = arcs[f"hold_{edge}"]
                    margins = {"setup": WINDOW / 2 - setup, "hold": WINDOW / 2 - hold,
                               "window": WINDOW - setup - hold}
                    for side, margin in margins.items():
                        if worst[side] is None or margin < worst[side][0]:
                            worst[side] = (margin, name, edge, setup, hold)
            if faults:
                print(f"FAIL {corner} lane {lane} arcs: {len(faults)} faults; " + "; ".join(faults[:4]))
                failures += 1
            if worst["window"] is None:
                continue
            print(f"{'PASS' if not faults else 'FAIL'} {corner} lane {lane} arcs: {len(entries)} ports, "
                  f"setup and hold to both edges of tclk{lane}")
            for side, limit in (("setup", WINDOW / 2), ("hold", WINDOW / 2), ("window", WINDOW)):
                margin, name, edge, setup, hold = worst[side]
                verdict = "PASS" if margin >= 0 else "FAIL"
                if margin < 0:
                    failures += 1
                what = {"setup": f"setup {setup:.1f} ps", "hold": f"hold {hold:.1f} ps",
                        "window": f"setup + hold {setup + hold:.1f} ps"}[side]
                print(f"{verdict} {corner} lane {lane} {side:6s} margin {margin:6.1f} ps, {what} within "
                      f"{limit:.0f} ps ({name}, {edge} edge)")

    if not lanes_seen and not failures:
        failures += 1
    print(f"tile port window: {'PASS' if not failures else f'FAIL, {failures} items'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
