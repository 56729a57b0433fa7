#!/usr/bin/env python3
"""Counts the cells that drive the clock nets of a DEF.

A clock net is a net marked USE CLOCK. Its driver is the cell whose output pin (Y of a buffer or
inverter, GCLK of a clock gate) is on it. Prints the count of each kind (buffers, clock gates,
other cells) and exits 1 when the file cannot be read or holds no clock net.
"""
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "GCLK"}


def fail(message):
    print(f"clock cells: FAIL {message}")
    sys.exit(1)


def sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return components.group(1), nets.group(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: clock_cells.py FILE.def")
    path = sys.argv[1]
    components, nets = sections(path)
    master = {}
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        master[name] = cell
    if not master:
        fail(f"{path} lists no component")

    drivers = set()
    clock_nets = 0
    for statement in nets.split(";"):
        if "USE CLOCK" not in statement:
            continue
        clock_nets += 1
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if instance != "PIN" and pin in OUTPUT_PINS:
                drivers.add(instance)
    if clock_nets == 0:
        fail(f"{path} has no net marked USE CLOCK")

    kinds = Counter()
    for instance in drivers:
        cell = master.get(instance)
        if cell is None:
            fail(f"driver {instance} is not among the components")
        if cell.startswith("ICG"):
            kinds["clock gates"] += 1
        elif cell.startswith("BUF"):
            kinds["buffers"] += 1
        else:
            kinds["other cells"] += 1
    print(f"clock cells in {path}: {clock_nets} clock nets; "
          f"{kinds['buffers']} buffers, {kinds['clock gates']} clock gates, {kinds['other cells']} other cells drive them")


if __name__ == "__main__":
    main()
