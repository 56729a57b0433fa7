#!/usr/bin/env python3
import re
import sys

LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"FAIL slvt share: {message}")
    sys.exit(1)


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    found = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"cannot read the component statement '{statement.strip()[:80]}'")
        status = next((word for word in words[3:] if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        found.append((words[1], words[2], status))
    if len(found) != declared:
        fail(f"{path} declares {declared} components and holds {len(found)}")
    return found


def main():
    if len(sys.argv) != 2:
        fail("usage: slvt_share.py DEF")
    path = sys.argv[1]

    # COUNT
    flavors = {"R": 0, "L": 0, "SL": 0}
    unplaced = []
    physical = 0
    macros = 0
    for name, master, status in components(path):
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavor = FLAVOR.search(master)
        if not flavor:
            macros += 1
            continue
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        flavors[flavor.group(1)] += 1
    cells = sum(flavors.values())
    if cells == 0:
        fail(f"{path} holds no placed standard cells")
    if unplaced:
        fail(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")

    # VERDICT
    share = flavors["SL"] / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict} slvt share {100 * share:.1f}%, at most {100 * LIMIT:.0f}% "
          f"({flavors['SL']} SLVT, {flavors['L']} LVT, {flavors['R']} RVT of {cells} placed cells; "
          f"{macros} macros and {physical} taps, fillers and decaps left out, in {path})")
    sys.exit(0 if verdict == "PASS" else 1)


main()
