#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


def run(command, log, extra=None):
    environment = dict(os.environ)
    environment.update(extra or {})
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as handle:
        return status, handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def read(path):
    with open(path) as handle:
        return handle.read()


# LIBERTY SPANS
def closing(text, open_at):
    depth = 0
    for index in range(text.index("{", open_at), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def timing_groups(lib, pin):
    """Spans of the timing groups of one pin."""
    start = lib.index(f'pin("{pin}")')
    end = closing(lib, start)
    spans = []
    at = lib.find("timing()", start, end)
    while at >= 0:
        spans.append((at, closing(lib, at)))
        at = lib.find("timing()", spans[-1][1], end)
    return spans


def edit_group(lib, pin, test, change):
    for begin, end in timing_groups(lib, pin):
        group = lib[begin:end]
        if test(group):
            return lib[:begin] + change(group) + lib[end:]
    raise SystemExit(f"FAIL bad inputs: no such timing group at {pin}")


def clock_insertion(lib, clock):
    """Least latest insertion of a clock, from its pin's max_clock_tree_path arc."""
    start = lib.index(f'pin("{clock}")')
    group = lib[start:closing(lib, start)]
    arc = re.search(r"timing_type : max_clock_tree_path;.*?cell_rise\(\w+\) \{\s*values\(([^;]*)\);", group, re.S)
    if not arc:
        raise SystemExit(f"FAIL bad inputs: no clock tree arc at {clock}")
    return min(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", arc.group(1)))


def scaled_values(group, tables, change):
    def table(match):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{change(float(number.group(0))):.2f}", match.group(2))
        return match.group(1) + values + match.group(3)
    return re.sub(r"(\b(?:%s)\(\w+\) \{\s*values\()([^;]*)(\);)" % "|".join(tables), table, group)


# BAD INPUTS
GROUPS = ("sdc", "window", "context")


def crossing_bounds(sdc):
    """The bounds of the paths timed without clock latency, which follow the grade."""
    return set(re.findall(r"^set_max_delay (\S+) -ignore_clock_latency", sdc, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, help="corner of the damaged SDC and model, and of the checks' commands")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC of the functional mode at that corner")
    parser.add_argument("--other-grade-sdc", help="the same corner's hand-off SDC at the other grade of cclk")
    parser.add_argument("--model", required=True, help="the timing model of that corner")
    parser.add_argument("--groups", nargs="+", default=list(GROUPS), choices=GROUPS, help="damaged inputs to check")
    parser.add_argument("--work", required=True, help="folder for the damaged copies and their logs")
    parser.add_argument("--sdc-check", required=True, help="command that checks a hand-off SDC (SDC_FILE, REFERENCE)")
    parser.add_argument("--reference", required=True, help="figures of the committed functional constraints")
    parser.add_argument("--window-check", required=True, help="command that checks the tile port window of one model")
    parser.add_argument("--context-run", required=True, help="command that times one model in context (MODEL, FIGURES)")
    parser.add_argument("--context-compare", required=True, help="command that compares context figures (FIGURES)")
    parser.add_argument("--requires", nargs="*", default=[], help="results of the checks' own runs")
    options = parser.parse_args()
    groups = options.groups
    for path in [options.reference, options.sdc, options.model] + options.requires + \
            ([options.other_grade_sdc] if options.other_grade_sdc else []):
        if not os.path.isfile(path) or not os.path.getsize(path):
            print(f"FAIL {path} is missing: run make handoff and handoff-context first")
            return 1
    os.makedirs(options.work, exist_ok=True)
    corner = options.corner
    func_sdc = read(options.sdc)
    model = read(options.model)
    sdc_case = lambda name, reason, path: (name, reason, options.sdc_check,
                                           {"SDC_FILE": path, "REFERENCE": options.reference,
                                            "FIGURES": f"{options.work}/{os.path.basename(path)}.tsv"})
    context_case = lambda name, reason, path: (name, reason, f"{options.context_run} && {options.context_compare}",
                                               {"MODEL": path, "FIGURES": f"{path}.tsv"})

    cases = []

    # A hand-off SDC without one clock, with one budget changed, and one that still needs the helper
    if "sdc" in groups:
        lines = func_sdc.splitlines(keepends=True)
        kept = [line for line in lines if not line.startswith("create_clock -name tclk1 ")]
        if len(kept) != len(lines) - 1:
            raise SystemExit("FAIL bad inputs: no single create_clock of tclk1 in the hand-off SDC")
        write(f"{options.work}/no_clock.sdc", "".join(kept))
        cases.append(sdc_case("SDC without tclk1", r"tclk1", f"{options.work}/no_clock.sdc"))
        if "-max 405 [get_ports" not in func_sdc:
            raise SystemExit("FAIL bad inputs: no stream output budget of 405 in the hand-off SDC")
        write(f"{options.work}/budget.sdc", func_sdc.replace("-max 405 [get_ports", "-max 415 [get_ports", 1))
        cases.append(sdc_case("SDC with a stream budget 10 ps wider", r"FAIL port \w+ max stream_",
                              f"{options.work}/budget.sdc"))
        cases.append(sdc_case("committed SDC, which sources the helper", r"reaches outside itself with source",
                              "constraints/func.sdc"))

    # The other grade's SDC in this one's place, and this one with the other grade's bound on the
    # crossings and the asynchronous ports, all else right
    if "sdc" in groups and options.other_grade_sdc:
        other_sdc = read(options.other_grade_sdc)
        cases.append(sdc_case(f"SDC of the other grade, {os.path.basename(options.other_grade_sdc)}",
                              r"^FAIL clock cclk:", options.other_grade_sdc))
        own_bounds, other_bounds = crossing_bounds(func_sdc), crossing_bounds(other_sdc)
        if len(own_bounds) != 1 or len(other_bounds) != 1 or own_bounds == other_bounds:
            raise SystemExit(f"FAIL bad inputs: crossing bounds {sorted(own_bounds)} and {sorted(other_bounds)} "
                             f"are not one a grade and different")
        own_bound, other_bound = own_bounds.pop(), other_bounds.pop()
        write(f"{options.work}/other_bound.sdc",
              re.sub(rf"^set_max_delay {re.escape(own_bound)} -ignore_clock_latency",
                     f"set_max_delay {other_bound} -ignore_clock_latency", func_sdc, flags=re.M))
        cases.append(sdc_case(f"SDC with the other grade's crossing bound, {other_bound} ps for {own_bound} ps",
                              r"FAIL port \w+ max \w+_rst_n", f"{options.work}/other_bound.sdc"))

    # A model without one hold arc, and one whose setup no longer fits the window
    if "window" in groups:
        write(f"{options.work}/no_arc.lib",
              edit_group(model, "tile1_data[3]", lambda group: "timing_type : hold_falling;" in group, lambda group: ""))
        cases.append(("model without the falling hold arc of tile1_data[3]", r"tile1_data\[3\] lacks hold_falling",
                      f"{options.window_check} {corner}={options.work}/no_arc.lib", {}))
        write(f"{options.work}/wide_setup.lib",
              edit_group(model, "tile0_data[7]", lambda group: "timing_type : setup_falling;" in group,
                         lambda group: scaled_values(group, ["rise_constraint", "fall_constraint"],
                                                     lambda value: value + 150)))
        cases.append(("model with the falling setup of tile0_data[7] 150 ps longer",
                      rf"FAIL {corner} lane 0 setup .*tile0_data\[7\]",
                      f"{options.window_check} {corner}={options.work}/wide_setup.lib", {}))

    if "context" in groups:
        # A model whose late clock-to-output arcs of stream_valid lack the derate, as written before
        late = lambda group: "timing_type : rising_edge;" in group and "sdf_cond" not in group
        write(f"{options.work}/underated.lib",
              edit_group(model, "stream_valid", late,
                         lambda group: scaled_values(group, ["cell_rise", "cell_fall"], lambda value: value / 1.05)))
        cases.append(context_case("model with the late stream_valid arcs not derated", rf"FAIL {corner} stream_valid max",
                                  f"{options.work}/underated.lib"))

        # A model whose cclk_rst_n recovery arc takes the cclk insertion off again, and one whose late
        # tile0_credit arcs carry it again, as the writer gives them
        insertion = clock_insertion(model, "cclk")
        write(f"{options.work}/optimistic_reset.lib",
              edit_group(model, "cclk_rst_n",
                         lambda group: 'related_pin : "cclk";' in group and "timing_type : setup_rising;" in group,
                         lambda group: scaled_values(group, ["rise_constraint", "fall_constraint"],
                                                     lambda value: value - insertion)))
        cases.append(context_case(f"model with the cclk_rst_n recovery arc {insertion:.1f} ps shorter",
                                  rf"FAIL {corner} cclk_rst_n max", f"{options.work}/optimistic_reset.lib"))
        write(f"{options.work}/tight_credit.lib",
              edit_group(model, "tile0_credit", late,
                         lambda group: scaled_values(group, ["cell_rise", "cell_fall"], lambda value: value + insertion)))
        cases.append(context_case(f"model with the late tile0_credit arcs {insertion:.1f} ps longer",
                                  rf"FAIL {corner} tile0_credit max", f"{options.work}/tight_credit.lib"))

        # A model whose late tile0_credit arcs are 7.5 ps short, which the 5 ps limit holds and a 10 ps one would not
        write(f"{options.work}/early_credit.lib",
              edit_group(model, "tile0_credit", late,
                         lambda group: scaled_values(group, ["cell_rise", "cell_fall"], lambda value: value - 7.5)))
        cases.append(context_case("model with the late tile0_credit arcs 7.5 ps shorter", rf"FAIL {corner} tile0_credit max",
                                  f"{options.work}/early_credit.lib"))

    failures = 0
    for index, (name, reason, command, extra) in enumerate(cases):
        log = f"{options.work}/case_{index}.log"
        status, text = run(command, log, extra)
        verdicts = [line for line in text.splitlines()
                    if line.startswith("FAIL ") or re.search(r": (PASS|FAIL)\b", line)]
        failed = status != 0 and not any(re.search(r": PASS\b", line) for line in verdicts[-1:])
        explained = [line for line in text.splitlines() if re.search(reason, line)]
        if failed and explained:
            print(f"PASS bad input, {name}: the check failed ({explained[0].strip()})")
        elif failed:
            print(f"FAIL bad input, {name}: the check failed, but not on the damage, see {log}")
            failures += 1
        else:
            print(f"FAIL bad input, {name}: the check passed, see {log}")
            failures += 1
    inputs = f"{os.path.basename(options.sdc)} and {os.path.basename(options.model)}"
    print(f"handoff bad inputs from {inputs}: {'PASS' if not failures else 'FAIL'}, {len(cases) - failures} of "
          f"{len(cases)} damaged inputs failed their check")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
