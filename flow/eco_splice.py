#!/usr/bin/env python3
import argparse
import re
import sys

LABEL = "eco splice"


def sections(path):
    """The DEF as its lines, with the line range of the COMPONENTS and NETS sections."""
    lines = open(path).read().split("\n")
    found = {}
    for index, line in enumerate(lines):
        for name in ("COMPONENTS", "NETS"):
            if line.startswith(name + " "):
                found[name + "_begin"] = index
            elif line.startswith("END " + name):
                found[name + "_end"] = index
    for name in ("COMPONENTS_begin", "COMPONENTS_end", "NETS_begin", "NETS_end"):
        if name not in found:
            sys.exit(f"{LABEL}: {path} has no {name.replace('_', ' ')}")
    return lines, found


def net_statements(lines, begin, end, path):
    nets = {}
    order = []
    name = None
    for line in lines[begin + 1:end]:
        text = line.strip()
        if not text:
            continue
        if text.startswith("- "):
            if name is not None:
                sys.exit(f"{LABEL}: {path}: net {name} has no end")
            name = text.split()[1]
            nets[name] = []
            order.append(name)
        elif name is None:
            sys.exit(f"{LABEL}: {path}: line outside a net: {text[:60]}")
        nets[name].append(line)
        if text.endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"{LABEL}: {path}: net {name} has no end")
    return nets, order


def main():
    global LABEL
    parser = argparse.ArgumentParser(description="Puts the changed nets of the routing session into the start DEF.")
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--prefix", required=True, help="name prefix of new nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default=LABEL)
    args = parser.parse_args()
    LABEL = args.label

    start, start_at = sections(args.start)
    routed, routed_at = sections(args.routed)
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    if not changed:
        sys.exit(f"{LABEL}: no changed nets listed")

    # Cells and their places must be those of the start, so the section is taken from it whole;
    # the routing session must agree with it line for line.
    start_cells = start[start_at["COMPONENTS_begin"]:start_at["COMPONENTS_end"] + 1]
    routed_cells = routed[routed_at["COMPONENTS_begin"]:routed_at["COMPONENTS_end"] + 1]
    if start_cells != routed_cells:
        differ = sum(1 for a, b in zip(start_cells, routed_cells) if a != b) + abs(len(start_cells) - len(routed_cells))
        sys.exit(f"{LABEL}: the routing session's COMPONENTS differ from the start's in {differ} lines")

    start_nets, start_order = net_statements(start, start_at["NETS_begin"], start_at["NETS_end"], args.start)
    routed_nets, _ = net_statements(routed, routed_at["NETS_begin"], routed_at["NETS_end"], args.routed)
    for name in changed:
        if name not in routed_nets:
            sys.exit(f"{LABEL}: {name} is not a regular net of the routing session")
        if name not in start_nets and not name.startswith(args.prefix):
            sys.exit(f"{LABEL}: {name} is new but lacks the prefix {args.prefix}")
        if not any("ROUTED" in line for line in routed_nets[name]):
            sys.exit(f"{LABEL}: {name} has no wiring in the routing session")

    body = []
    for name in start_order:
        body.extend(routed_nets[name] if name in changed else start_nets[name])
    added = [name for name in changed if name not in start_nets]
    for name in sorted(added):
        body.extend(routed_nets[name])
    count = len(start_order) + len(added)

    header = re.sub(r"^NETS \d+ ;", f"NETS {count} ;", start[start_at["NETS_begin"]])
    out = start[:start_at["NETS_begin"]] + [header] + body + start[start_at["NETS_end"]:]
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"{LABEL}: {len(changed) - len(added)} nets rewired and {len(added)} added, "
          f"{len(start_order) - len(changed) + len(added)} taken from the start unchanged")


if __name__ == "__main__":
    main()
