#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GROUP = re.compile(r"^(g\d+)_")


def fail(message):
    print(f"FAIL spares: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def plan(path):
    """The spare set, tie cells, reach and name prefix from the layout settings."""
    text = read(path)
    settings = {}
    for name, braced, plain in re.findall(r"^set (\w+) (?:\{([^}]*)\}|(\S+))", text, re.M):
        settings[name] = braced.split() if braced else plain
    for key in ("spare_group", "spare_tie_high", "spare_tie_low", "spare_reach", "spare_name_prefix"):
        if key not in settings:
            fail(f"{key} is not set in {path}")
    words = settings["spare_group"]
    if not words or len(words) % 4:
        fail(f"spare_group in {path} is empty or not in fours")
    group = {}
    levels = {}
    for i in range(0, len(words), 4):
        master, count, level = words[i], int(words[i + 1]), words[i + 3]
        group[master] = group.get(master, 0) + count
        levels[master] = level
    return group, levels, settings["spare_tie_high"], settings["spare_tie_low"], \
        float(settings["spare_reach"]), settings["spare_name_prefix"]


def change(path, prefix):
    """Spare cells that a metal-only change connects, from its list of connections."""
    text = read(path)
    match = re.search(r"^set (\w+_connections) \{(.*?)^\}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no list of connections")
    words = match.group(2).split()
    if not words or len(words) % 3:
        fail(f"the connections in {path} are empty or not in threes")
    return {words[i] for i in range(0, len(words), 3) if words[i].startswith(prefix)}


def lef(paths):
    """Size and input pins (signal and clock) of each master."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in read(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "inputs": [], "clock": [], "outputs": []}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = {"name": words[1]}
            elif name and pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0]] = words[1]
            elif name and pin is not None and words[:2] == ["END", pin["name"]]:
                if pin.get("DIRECTION") == "INPUT":
                    masters[name]["clock" if pin.get("USE") == "CLOCK" else "inputs"].append(pin["name"])
                elif pin.get("DIRECTION") == "OUTPUT" and pin.get("USE") not in ("POWER", "GROUND"):
                    masters[name]["outputs"].append(pin["name"])
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def layout(path, masters):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section or not nets:
        fail(f"{path} lacks its units, COMPONENTS or NETS section")
    units = int(units.group(1))
    cells = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        match = re.search(r"\+ (PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if words[0] != "-" or len(words) < 3 or not match:
            fail(f"cannot read the component statement '{statement.strip()[:80]}'")
        master = words[2]
        if master not in masters or masters[master]["size"] is None:
            fail(f"{master} of {words[1]} is not in the LEF files")
        w, h = masters[master]["size"]
        if match.group(4) in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        cells[words[1]] = (master, x + w / 2, y + h / 2)
    if len(cells) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {len(cells)}")
    pins = {}
    count = 0
    for statement in nets.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"cannot read the net statement '{statement.strip()[:80]}'")
        count += 1
        body = statement.split("+")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            pins[(inst, pin)] = words[1]
    if count != int(nets.group(1)):
        fail(f"{path} declares {nets.group(1)} nets and holds {count}")
    return cells, pins


def main():
    parser = argparse.ArgumentParser(description="Reach, completeness and ties of the spare cell groups.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--change", nargs="+", help="connections of each metal-only change that uses spare cells")
    args = parser.parse_args()

    group_set, levels, tie_high, tie_low, reach, prefix = plan(args.config)
    masters = lef(args.lef)
    for master in list(group_set) + [tie_high, tie_low]:
        if master not in masters:
            fail(f"{master} of the spare set is not in the LEF files")
    cells, pins = layout(args.def_file, masters)

    # GROUPS
    groups = {}
    release = []
    for name, (master, x, y) in cells.items():
        if name.startswith(prefix):
            match = GROUP.match(name[len(prefix):])
            if not match:
                fail(f"spare cell {name} names no group")
            groups.setdefault(match.group(1), []).append(name)
        elif not PHYSICAL.match(master) and masters[master].get("size") and "_ASAP7_75t_" in master:
            release.append((x, y))
    if not groups:
        fail(f"{args.def_file} holds no spare cells named {prefix}*")
    if not release:
        fail(f"{args.def_file} holds no release cells")

    # Nets driven by each tie cell
    tie_nets = {}
    for (inst, pin), net in pins.items():
        master = cells.get(inst, (None,))[0]
        if master == tie_high:
            tie_nets[net] = "hi"
        elif master == tie_low:
            tie_nets[net] = "lo"

    # A spare cell is in use once its output drives a net. A used cell may keep some inputs tied.
    used = set()
    for names in groups.values():
        for name in names:
            master = cells[name][0]
            if master not in (tie_high, tie_low) and any(pins.get((name, pin)) for pin in masters[master]["outputs"]):
                used.add(name)
    expected = set().union(*(change(path, prefix) for path in args.change)) if args.change else set()
    unexpected = sorted(used - expected)
    unused = sorted(expected - used)

    incomplete = []
    untied = []
    for group, names in sorted(groups.items()):
        held = {}
        for name in names:
            held[cells[name][0]] = held.get(cells[name][0], 0) + 1
        short = {m: c - held.get(m, 0) for m, c in group_set.items() if held.get(m, 0) < c}
        wanted = {levels[m] for m in group_set}
        missing_ties = [t for t, level in ((tie_high, "hi"), (tie_low, "lo")) if level in wanted and not held.get(t)]
        if short or missing_ties:
            incomplete.append(f"{group} lacks {', '.join(f'{c} {m}' for m, c in short.items())}"
                              f"{' and ' if short and missing_ties else ''}{', '.join(missing_ties)}")
        for name in names:
            master = cells[name][0]
            if master in (tie_high, tie_low) or name in used:
                continue
            for pin in masters[master]["inputs"] + masters[master]["clock"]:
                net = pins.get((name, pin))
                level = tie_nets.get(net)
                if level is None:
                    untied.append(f"{name}/{pin} " + (f"on {net}" if net else "unconnected"))
                elif master in levels and level != levels[master]:
                    untied.append(f"{name}/{pin} tied {level}, the plan says {levels[master]}")

    # REACH
    # From each release cell to the farthest unused cell of each whole group; the nearest such
    # group counts. A group that a change has drawn on stays whole while its unused cells still
    # hold every kind of the set.
    left = {g: [n for n in names if n not in used] for g, names in groups.items()}
    drawn = sorted(g for g, names in groups.items() if len(left[g]) < len(names))
    whole = [g for g in sorted(groups) if not any(i.startswith(g + " ") for i in incomplete)
             and all(any(cells[n][0] == m for n in left[g]) for m in group_set)]
    worst = (-1.0, None, None)
    if whole:
        points = np.array(release)
        far = np.stack([np.max([np.abs(points[:, 0] - sx) + np.abs(points[:, 1] - sy)
                                for sx, sy in [(cells[n][1], cells[n][2]) for n in left[g]]], axis=0)
                        for g in whole])
        nearest = far.argmin(axis=0)
        distance = far.min(axis=0)
        k = int(distance.argmax())
        worst = (float(distance[k]), release[k], whole[int(nearest[k])])

    spare_count = sum(len(names) for names in groups.values())
    print(f"spares: {len(groups)} groups, {len(whole)} whole, {spare_count} spare and tie cells, "
          f"{len(release)} release cells in {args.def_file}")
    for g in drawn:
        taken = sorted(set(groups[g]) - set(left[g]))
        print(f"spares: {g} has {len(taken)} cells in use ({', '.join(n[len(prefix):] for n in taken)}), "
              f"{'still whole' if g in whole else 'no longer whole'}")
    failed = False
    if args.change or used:
        verdict = "FAIL" if unexpected or unused else "PASS"
        failed |= verdict == "FAIL"
        print(f"{verdict} spares used: {len(used)} cells in use, {len(expected)} named by the change"
              + (f", in use but not named: {', '.join(unexpected[:3])}" if unexpected else "")
              + (f", named but not in use: {', '.join(unused[:3])}" if unused else ""))
    if worst[1] is None:
        print("FAIL spares reach: no whole group")
        failed = True
    else:
        verdict = "PASS" if worst[0] <= reach else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} spares reach: {worst[0]:.2f} um at most from a release cell to a whole group, "
              f"at most {reach:.1f} (cell at {worst[1][0]:.2f} {worst[1][1]:.2f}, nearest group {worst[2]})")
    for label, items in (("complete", incomplete), ("tied", untied)):
        verdict = "FAIL" if items else "PASS"
        failed |= bool(items)
        print(f"{verdict} spares {label}: {len(items)} faults" + (f", such as {'; '.join(items[:3])}" if items else ""))
    print(f"spares: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


main()
