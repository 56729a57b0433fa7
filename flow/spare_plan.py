import argparse
import re
import sys

import numpy as np


def tcl_settings(path):
    """The spare settings: plain 'set name value' lines and braced lists."""
    text = open(path).read()
    settings = {}
    for name, braced, plain in re.findall(r'^set (\w+) (?:\{([^}]*)\}|(\S+))', text, re.M):
        settings[name] = braced.split() if braced else plain
    for key in ("spare_group", "spare_tie_high", "spare_tie_low", "spare_tie_loads", "spare_reach",
                "spare_plan_margin", "spare_grid_rows", "spare_grid_columns", "spare_name_prefix"):
        if key not in settings:
            sys.exit(f"spare plan: {key} is not set in {path}")
    group = settings["spare_group"]
    if len(group) % 4:
        sys.exit(f"spare plan: spare_group in {path} is not in fours")
    settings["spare_group"] = [(group[i], int(group[i + 1]), group[i + 2], group[i + 3])
                               for i in range(0, len(group), 4)]
    return settings


def lef_macros(paths):
    """Size and signal input pins of each master."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "inputs": [], "clock": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = {"name": words[1]}
            elif name and pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif name and pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif name and pin is not None and words[:2] == ["END", pin["name"]]:
                if pin.get("direction") == "INPUT":
                    macros[name]["clock" if pin.get("use") == "CLOCK" else "inputs"].append(pin["name"])
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def read_def(path, macros):
    text = open(path).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    rows = []
    for name, x, y, orient, count, step in re.findall(
            r'^ROW (\S+) \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) \d+', text, re.M):
        rows.append((int(x), int(y), orient, int(count), int(step)))
    if not rows:
        sys.exit(f"spare plan: {path} has no rows")
    blockages = [tuple(map(int, box)) for box in re.findall(
        r'- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)]
    section = re.search(r'^REGIONS \d+ ;(.*?)^END REGIONS', text, re.M | re.S)
    regions = [tuple(map(int, box)) for box in re.findall(
        r'\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', section.group(1))] if section else []
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    components = []
    for name, master, x, y, orient in re.findall(
            r'^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)', section.group(1), re.M):
        if master not in macros or macros[master]["size"] is None:
            sys.exit(f"spare plan: {master} of {name} is not in the LEF files")
        w, h = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        components.append((name, master, int(x), int(y), int(x) + round(w * units), int(y) + round(h * units)))
    return units, rows, blockages, regions, components


def main():
    parser = argparse.ArgumentParser(description="Places groups of spare cells in the free sites of a placed design.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = tcl_settings(args.config)
    macros = lef_macros(args.lef)
    units, rows, blockages, regions, components = read_def(args.def_file, macros)
    prefix = settings["spare_name_prefix"]
    reach = float(settings["spare_reach"])
    plan_reach = reach - float(settings["spare_plan_margin"])
    tie_loads = int(settings["spare_tie_loads"])

    # THE GROUP
    # Its cells, its tie cells and the tie of each input.
    cells = []
    ties = {"hi": [], "lo": []}
    for master, count, short, level in settings["spare_group"]:
        if master not in macros:
            sys.exit(f"spare plan: {master} is not in the LEF files")
        if level not in ties:
            sys.exit(f"spare plan: {master} has tie level {level}, not hi or lo")
        for index in range(count):
            name = f"{short}_{index}"
            cells.append((name, master))
            for pin in macros[master]["inputs"] + macros[master]["clock"]:
                ties[level].append((name, pin))
    tie_cells = []
    connections = []
    for level, master in (("hi", settings["spare_tie_high"]), ("lo", settings["spare_tie_low"])):
        loads = ties[level]
        count = -(-len(loads) // tie_loads)
        for index in range(count):
            tie = f"tie{level}_{index}"
            tie_cells.append((tie, master))
            share = loads[index * len(loads) // count:(index + 1) * len(loads) // count]
            connections += [(name, pin, tie) for name, pin in share]
    members = sorted(cells + tie_cells, key=lambda cell: (-macros[cell[1]]["size"][0], cell[0]))

    # FREE SITES
    # Release cells of every kind, taps included, take their sites. Keep-outs take theirs too:
    # the macros' halos and pin channels (the soft blockages), the lane capture column (the
    # regions) and the core's edge strip of pins and port buffers.
    xs = [x for x, y, o, n, s in rows] + [x + n * s for x, y, o, n, s in rows]
    ys = [y for x, y, o, n, s in rows]
    height = round(macros[cells[0][1]]["size"][1] * units)
    core = (min(xs), min(ys), max(xs), max(ys) + height)
    edge = round(2.16 * units)
    keepouts = blockages + regions + [
        (core[0], core[1], core[0] + edge, core[3]), (core[2] - edge, core[1], core[2], core[3]),
        (core[0], core[1], core[2], core[1] + edge), (core[0], core[3] - edge, core[2], core[3])]
    site = rows[0][4]
    row_list = sorted(rows, key=lambda row: (row[1], row[0]))
    by_row = {}
    for c in components:
        for row_y in range(c[3] - (c[3] - core[1]) % height, c[5], height):
            by_row.setdefault(row_y, []).append(c[2:])
    free = []
    for x, y, orient, count, step in row_list:
        taken = np.zeros(count, dtype=bool)
        for box in keepouts + by_row.get(y, []):
            if box[1] >= y + height or box[3] <= y:
                continue
            a = max(0, (box[0] - x) // step)
            b = min(count, -(-(box[2] - x) // step))
            if a < b:
                taken[a:b] = True
        free.append(taken)
    macro_boxes = [c[2:] for c in components if c[1].startswith("fakeram")]

    release = [c for c in components if not c[1].startswith(("TAPCELL", "FILLER", "DECAP", "fakeram"))]
    centres = np.array([((c[2] + c[4]) / 2 / units, (c[3] + c[5]) / 2 / units) for c in release])

    def in_keepout(px, py, margin):
        for box in keepouts + macro_boxes:
            if box[0] - margin <= px <= box[2] + margin and box[1] - margin <= py <= box[3] + margin:
                return True
        return not (core[0] + edge + margin <= px <= core[2] - edge - margin
                    and core[1] + edge + margin <= py <= core[3] - edge - margin)

    def nearest_open(px, py):
        """The nearest point, on a 0.27 um lattice, 3 um clear of every keep-out."""
        margin = round(3.0 * units)
        stepping = round(0.27 * units)
        for radius in range(0, 200):
            spots = []
            for dx in range(-radius, radius + 1):
                dy = radius - abs(dx)
                for sy in {dy, -dy}:
                    qx, qy = px + dx * stepping, py + sy * stepping
                    if not in_keepout(qx, qy, margin):
                        spots.append((qx, qy))
            if spots:
                return min(spots)
        sys.exit(f"spare plan: no open place near ({px / units:.2f}, {py / units:.2f})")

    def pack(group, cx, cy, taken):
        """Each member, widest first, takes the free run of sites whose centre lies nearest the
        group's centre."""
        order = sorted(range(len(row_list)), key=lambda i: (abs(row_list[i][1] + height / 2 - cy), i))
        placed = []
        for name, master in members:
            width = round(macros[master]["size"][0] * units)
            sites = -(-width // site)
            best = None
            for index in order:
                x, y, orient, count, step = row_list[index]
                dy = abs(y + height / 2 - cy)
                if best is not None and dy >= best[0]:
                    break
                edges = np.flatnonzero(np.diff(np.concatenate(([True], taken[index], [True])).astype(np.int8)))
                target = (cx - width / 2 - x) / step
                for a, b in zip(edges[0::2], edges[1::2]):
                    if b - a < sites:
                        continue
                    start = int(min(max(round(target), a), b - sites))
                    cost = dy + abs(x + start * step + width / 2 - cx)
                    if best is None or cost < best[0]:
                        best = (cost, index, start)
            if best is None:
                sys.exit(f"spare plan: no free site for {name} of group {group}")
            cost, index, start = best
            taken[index][start:start + sites] = True
            x, y, orient, count, step = row_list[index]
            placed.append((f"{prefix}{group}_{name}", master, x + start * step, y, orient,
                           (x + start * step + width / 2) / units, (y + height / 2) / units))
        return placed

    def layout(columns):
        taken = [row.copy() for row in free]
        groups = []
        points = []
        quarter = (core[3] - core[1]) / 4
        for row in range(int(settings["spare_grid_rows"])):
            py = round(core[1] + quarter * (1 + 2 * row))
            for column in range(columns):
                px = round(core[0] + (core[2] - core[0]) * (column + 0.5) / columns)
                points.append(("grid", px, py))
        # A point moved out of a keep-out is dropped where it lands within half a pitch of a
        # group already placed, as two grid points in one macro channel do.
        pitch = (core[2] - core[0]) / columns
        for kind, px, py in points:
            cx, cy = nearest_open(px, py)
            if (cx, cy) != (px, py) and any(abs(cx - gx) + abs(cy - gy) < pitch / 2 for _, (gx, gy), _ in groups):
                continue
            groups.append((kind, (cx, cy), pack(f"g{len(groups):02d}", cx, cy, taken)))
        # Groups are added, one at a time, at the release cell farthest from every whole group.
        while True:
            worst, farthest = distances(groups)
            if worst <= plan_reach:
                return groups, worst
            if len(groups) > 2 * columns * int(settings["spare_grid_rows"]):
                sys.exit("spare plan: the added groups do not converge")
            px, py = (round(v * units) for v in centres[farthest])
            cx, cy = nearest_open(px, py)
            groups.append(("added", (cx, cy), pack(f"g{len(groups):02d}", cx, cy, taken)))

    def distances(groups):
        best = np.full(len(centres), np.inf)
        for kind, centre, placed in groups:
            spots = np.array([(p[5], p[6]) for p in placed])
            far = np.zeros(len(centres))
            for sx, sy in spots:
                far = np.maximum(far, np.abs(centres[:, 0] - sx) + np.abs(centres[:, 1] - sy))
            best = np.minimum(best, far)
        return best.max(), int(best.argmax())

    columns = int(settings["spare_grid_columns"])
    groups, worst = layout(columns)

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/spare_plan.py from {args.def_file}: {len(groups)} groups of spare cells.\n")
        out.write("set spare_cells {\n")
        for kind, centre, placed in groups:
            for name, master, x, y, orient, _, _ in placed:
                out.write(f"  {{{name} {master} {x} {y} {orient}}}\n")
        out.write("}\nset spare_ties {\n")
        for kind, centre, placed in groups:
            group = placed[0][0][len(prefix):].split("_")[0]
            for name, pin, tie in connections:
                out.write(f"  {{{prefix}{group}_{name} {pin} {prefix}{group}_{tie}}}\n")
        out.write("}\n")
    with open(args.report, "w") as report:
        report.write(f"spare plan: {columns} columns x {settings['spare_grid_rows']} rows, "
                     f"{len(groups)} groups of {len(members)} cells, "
                     f"largest distance to a whole group {worst:.2f} um (plan {plan_reach:.2f})\n")
        for kind, (cx, cy), placed in groups:
            xs = [p[5] for p in placed]
            ys = [p[6] for p in placed]
            group = placed[0][0][len(prefix):].split("_")[0]
            report.write(f"group {group} {kind} centre {cx / units:.2f} {cy / units:.2f} "
                         f"spans {min(xs):.2f}-{max(xs):.2f} {min(ys):.2f}-{max(ys):.2f}\n")
    print(open(args.report).readline().strip())


if __name__ == "__main__":
    main()
