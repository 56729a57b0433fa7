#!/usr/bin/env python3
import argparse
import json
import sys

HEADER_KEY = "generated"


# A level's design file is design.json with only cclk's period and target changed, so that
# the bench (+period_ns) and sign-off see the grade. --check fails on a committed file that
# differs from what this script writes.
def grade(design, period_ns, source):
    clocks = design.get("clocks")
    if not isinstance(clocks, list):
        raise SystemExit(f"grade_design: {source} has no list of clocks")
    matched = [clock for clock in clocks if clock.get("port") == "cclk"]
    if len(matched) != 1:
        raise SystemExit(f"grade_design: {source} has {len(matched)} cclk entries, not 1")
    out = {HEADER_KEY: f"written by flow/grade_design.py from {source} with cclk at {period_ns} ns; do not edit"}
    for key, value in design.items():
        if key == HEADER_KEY:
            raise SystemExit(f"grade_design: {source} is itself a generated file")
        out[key] = value
    matched[0]["period_ns"] = period_ns
    matched[0]["target_ns"] = period_ns
    return json.dumps(out, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the design file of a cclk grade: design.json with cclk's period and target changed.")
    parser.add_argument("design")
    parser.add_argument("--period-ns", type=float, required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out")
    group.add_argument("--check")
    options = parser.parse_args()
    with open(options.design) as handle:
        design = json.load(handle)
    text = grade(design, options.period_ns, options.design)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
        return 0
    try:
        with open(options.check) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"grade-check: FAIL, {error}")
        return 1
    if committed != text:
        print(f"grade-check: FAIL, {options.check} differs from what flow/grade_design.py writes from {options.design}")
        return 1
    print(f"grade-check: PASS, {options.check} is {options.design} with cclk at {options.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
