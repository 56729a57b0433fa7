#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


# UNIT OF AN ENDPOINT
# The unit is the instance path down to the first name that is not a generate block or an
# array index, so the image coder's stages count apart. Clock-gate enables and ports count as
# their own groups.
def unit_of(pin):
    if "/" not in pin:
        return "ports"
    instance, pin_name = pin.rsplit("/", 1)
    if pin_name in ("ENA", "SE") or re.search(r"clockgate|u_gate|u_icg", instance):
        return "clock-gate enables"
    parts = instance.split(".")
    if parts[0] == "u_image_coder" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints under a slack, by unit, from a sign-off timing table")
    parser.add_argument("table", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--below-ns", type=float, default=0.0, help="count endpoints with less slack than this")
    parser.add_argument("--check", default="setup")
    options = parser.parse_args()

    pin_slack = {}
    try:
        handle = open(options.table)
    except OSError as error:
        print(f"endpoints: FAIL, {error}")
        return 1
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] != options.check:
                continue
            if len(fields) < 6:
                print(f"endpoints: FAIL, unreadable line: {line.strip()[:80]}")
                return 1
            slack = float(fields[4])
            pin_slack[fields[5]] = min(pin_slack.get(fields[5], slack), slack)

    # An endpoint that several clocks reach counts once, at its worst slack.
    count = defaultdict(int)
    worst = {}
    total = defaultdict(float)
    endpoints = len(pin_slack)
    for pin, slack in pin_slack.items():
        if slack >= options.below_ns:
            continue
        unit = unit_of(pin)
        count[unit] += 1
        total[unit] += min(slack, 0.0)
        worst[unit] = min(worst.get(unit, slack), slack)
    if endpoints == 0:
        print(f"endpoints: FAIL, no {options.check} slack in {options.table}")
        return 1
    print(f"{sum(count.values())} of {endpoints} {options.check} endpoints under {options.below_ns * 1000:.1f} ps")
    print(f"{'unit':40} {'endpoints':>9} {'worst_ps':>9} {'missed_ns':>9}")
    for unit in sorted(count, key=lambda name: worst[name]):
        print(f"{unit:40} {count[unit]:9d} {worst[unit] * 1000:9.1f} {max(0.0, -total[unit]):9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
