#!/usr/bin/env python3
import argparse
import re
import sys

FEW_PS = 5.0       # most that a port may read better in context than at block level
REPEAT_PS = 0.5    # the repeated block-level run against the sign-off's own figures

# Ports by interface, in report order, each with its limit and whether the limit also holds on the
# worse side. The credit outputs are held either way, because an arc that counts the block's clock
# insertion again reads them 170 to 290 ps tight. The test ports are not judged.
GROUPS = [
    ("tile lane 0", r"tile0_(data|ctrl)(\[\d+\])?", FEW_PS, False),
    ("tile lane 1", r"tile1_(data|ctrl)(\[\d+\])?", FEW_PS, False),
    ("stream", r"stream_\w+(\[\d+\])?", FEW_PS, False),
    ("AHB", r"h(sel|addr|trans|write|size|wdata|ready|readyout|rdata|resp)(\[\d+\])?", FEW_PS, False),
    ("credit", r"tile\d_credit", FEW_PS, True),
    ("reset", r"\w+_rst_n", FEW_PS, False),
    ("test", r"(scan_\w+|test_mode)(\[\d+\])?", None, False),
]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}: cannot read the line {line!r}")
            key, value = fields
            if key.startswith("port ") or key.startswith("group "):
                figures[key] = float(value)
    if not figures:
        raise ValueError(f"{path} holds no figures")
    return figures


def read_signoff(path):
    """Worst slack per port from the sign-off's per-endpoint table (ns), in ps: at an output the
    endpoint's own slack, at an input the least slack of the endpoints whose worst path it starts."""
    ends, starts, worst = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1000
            if fields[0] != "slack":
                continue
            side, _, at_port, slack, endpoint, startpoint = fields[1:7]
            slack = float(slack) * 1000
            if at_port == "1":
                ends[(side, endpoint)] = min(slack, ends.get((side, endpoint), slack))
            if "/" not in startpoint:
                starts[(side, startpoint)] = min(slack, starts.get((side, startpoint), slack))
    if not ends or len(worst) != 2:
        raise ValueError(f"{path} holds no port slacks or worst slacks")
    return ends, starts, worst


def group_of(name):
    for group, pattern, limit, either_way in GROUPS:
        if re.fullmatch(pattern, name):
            return group, limit, either_way
    return "other", None, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--level", default="", help="sign-off level of the run, for the verdict lines")
    parser.add_argument("--signoff", required=True, help="the sign-off's sta.tsv of the mode and corner")
    parser.add_argument("--block", required=True, help="figures of the repeated block-level run")
    parser.add_argument("--context", required=True, help="figures of the model in its wrapper")
    options = parser.parse_args()
    corner = options.corner
    title = f"{options.level} {corner}".strip()

    try:
        ends, starts, worst = read_signoff(options.signoff)
        block = read_figures(options.block)
        context = read_figures(options.context)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print(f"handoff context {title}: FAIL, an input cannot be read")
        return 1

    # REPEATED BLOCK-LEVEL RUN
    failures = 0
    compared = 0
    largest = 0.0
    for (side, name), slack in list(ends.items()) + list(starts.items()):
        key = f"port {corner} {side} {name}"
        if key not in block:
            print(f"FAIL the repeated block-level run has no {side} figure at {name}")
            failures += 1
            continue
        compared += 1
        gap = block[key] - slack
        exact = (side, name) in ends
        if (exact and abs(gap) > REPEAT_PS) or gap > REPEAT_PS:
            print(f"FAIL {name} {side}: {block[key]:.1f} ps in the repeated run, {slack:.1f} ps in the sign-off's")
            failures += 1
        largest = max(largest, abs(gap))
    for side, slack in worst.items():
        own = min(value for key, value in block.items() if key.startswith(f"group {corner} {side} "))
        if abs(own - slack) > REPEAT_PS:
            print(f"FAIL worst {side} slack {own:.1f} ps in the repeated run, {slack:.1f} ps in the sign-off's")
            failures += 1
    print(f"{'PASS' if not failures else 'FAIL'} {title} repeated block-level run: {compared} sign-off port "
          f"figures within {REPEAT_PS} ps (largest {largest:.3f} ps), worst setup {worst['max']:.1f} ps and "
          f"hold {worst['min']:.1f} ps")

    # MODEL IN CONTEXT
    rows = {}
    notes = []
    for key, slack in sorted(block.items()):
        if not key.startswith("port "):
            continue
        _, _, side, name = key.split(" ", 3)
        group, limit, either_way = group_of(name)
        if key not in context:
            print(f"FAIL {name} {side}: {slack:.1f} ps at block level, no figure in context")
            failures += 1
            continue
        own = context[key]
        gap = own - slack
        row = rows.setdefault((group, side), {"ports": 0, "block": slack, "context": own,
                                              "low": (gap, name), "high": (gap, name)})
        row["ports"] += 1
        row["block"] = min(row["block"], slack)
        row["context"] = min(row["context"], own)
        row["low"] = min(row["low"], (gap, name))
        row["high"] = max(row["high"], (gap, name))
        failed = limit is not None and (gap > limit or (either_way and gap < -limit) or own < 0 <= slack)
        failures += failed
        if failed or abs(gap) > FEW_PS:
            notes.append((failed, group, side, name, slack, own, gap))
    for key in context:
        if key.startswith("port ") and key not in block:
            print(f"FAIL {key.split(' ', 3)[3]}: a figure in context, none at block level")
            failures += 1

    print(f"{title} slack in ps, model in context against the block-level run (difference = context - block)")
    print(f"{'ports':<12} {'side':<5} {'count':>5} {'block':>9} {'context':>9} {'difference':>22}  limit")
    limits = {group: "none" if limit is None else f"{'+/-' if either_way else '+'}{limit:g}"
              for group, _, limit, either_way in GROUPS}
    order = [group for group, _, _, _ in GROUPS] + ["other"]
    for (group, side), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        print(f"{group:<12} {side:<5} {row['ports']:>5} {row['block']:>9.1f} {row['context']:>9.1f} "
              f"{row['low'][0]:>10.1f} to {row['high'][0]:>6.1f}  {limits.get(group, 'none')}")
    for failed, group, side, name, slack, own, gap in notes:
        kind = "worse" if gap < 0 else "better"
        print(f"{'FAIL' if failed else 'NOTE'} {corner} {name} {side}: {abs(gap):.1f} ps {kind} in context "
              f"({slack:.1f} ps at block level, {own:.1f} ps in context)")

    print(f"handoff context {title}: {'PASS' if not failures else f'FAIL, {failures} items'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
