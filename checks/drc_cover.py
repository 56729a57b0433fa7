#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import drc_windows  # noqa: E402


def fail(message):
    print(f"FAIL drc cover: {message}")
    sys.exit(1)


def report_of(run):
    path = os.path.join(run, "report.json")
    if not os.path.isdir(run):
        fail(f"run folder {run} does not exist")
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path} ({error})")


def main():
    parser = argparse.ArgumentParser(description="Which windows real sign-off drc runs judged, against the plan of draws.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--unreached", default="", help="windows that no planned draw reaches, as column.row")
    parser.add_argument("--jobs", type=int, default=4, help="processes that name the window files")
    parser.add_argument("runs", nargs="+", metavar="DRAW=FOLDER", help="'default' or a seed, and its --out folder")
    args = parser.parse_args()

    # LAYOUT
    try:
        grid = drc_windows.Grid(drc_windows.die_of(args.def_file))
        layout = {drc_windows.digest(args.gds): args.gds, drc_windows.digest(args.def_file): args.def_file}
    except drc_windows.WindowError as error:
        fail(str(error))
    names = grid.names()
    unreached = args.unreached.split()
    stray = sorted(set(unreached) - set(names))
    if stray:
        fail(f"unreached windows {' '.join(stray)} are not on the {grid}")

    # RUNS
    judged = {name: [] for name in names}
    draws, folders, sets = [], [], {}
    for entry in args.runs:
        draw, separator, run = entry.partition("=")
        if not separator or not run or not (draw == "default" or draw.isdigit()):
            fail(f"a run is given as DRAW=FOLDER with DRAW 'default' or a seed, not '{entry}'")
        if draw in draws:
            fail(f"draw {draw} is given twice")
        if os.path.realpath(run) in folders:
            fail(f"{run} is given for two draws")
        draws.append(draw)
        folders.append(os.path.realpath(run))
        report = report_of(run)
        check = report.get("checks", {}).get("drc")
        if check is None:
            fail(f"{run} did not run drc")
        if check.get("status") != "pass":
            failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
            fail(f"drc of {run} ended {check.get('status')} ({' '.join(failed) or 'no item failed'})")
        inputs = set(report.get("inputs", {}).values())
        for digest, path in layout.items():
            if digest not in inputs:
                fail(f"{run} judged another layout: it read no file equal to {path}")
        try:
            found = drc_windows.judged(run, grid, args.jobs)
        except drc_windows.WindowError as error:
            fail(str(error))
        drawn = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in check.get("notes", [])]
        drawn = next((match for match in drawn if match), None)
        expected = int(drawn.group(1)) if drawn else len(names)
        if drawn and int(drawn.group(2)) != len(names):
            fail(f"{run} cut the die into {drawn.group(2)} windows, not the {len(names)} of the {grid}")
        if len(found) != expected:
            fail(f"{run} holds {len(found)} window GDS, and its deck ran on {expected} windows")
        windows = frozenset(name for _, name, _, _ in found)
        if windows in sets:
            fail(f"{run} judged the same windows as the run of {drc_windows.label(sets[windows])}, so it is not another draw")
        sets[windows] = draw
        for name in windows:
            judged[name].append(draw)
        print(f"{drc_windows.label(draw):10} {len(found):3} windows, drc {check['status']}, {check.get('seconds', 0):.0f} s, {run}")

    # TABLE
    print(f"{'window':8} judged by")
    for name in names:
        by = ", ".join(drc_windows.label(draw) for draw in judged[name])
        print(f"{name:8} {by or ('not judged, no draw reaches it' if name in unreached else 'NOT JUDGED')}")

    # VERDICT
    covered = [name for name in names if judged[name]]
    missing = [name for name in names if not judged[name] and name not in unreached]
    beyond = [name for name in unreached if judged[name]]
    if beyond:
        print(f"note: windows {' '.join(beyond)} are listed as unreached and were judged")
    if missing:
        fail(f"{len(missing)} windows of the plan were not judged: {' '.join(missing)}")
    print(f"PASS drc cover: {len(covered)} of {len(names)} windows judged by {len(draws)} run{'s' * (len(draws) > 1)}"
          f" ({', '.join(drc_windows.label(draw) for draw in draws)}); "
          f"{len(names) - len(covered)} unreached windows not judged")


main()
