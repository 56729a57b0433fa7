import argparse
import re
import sys

INSERTION = re.compile(r"^(PASS|FAIL) lane (\d) insertion +(-?[\d.]+) ps, .*\((\d+) capture flops")
SPREAD = re.compile(r"^(PASS|FAIL) lane (\d) spread +(-?[\d.]+) ps, .*\(setup side (-?[\d.]+) ps, hold side (-?[\d.]+) ps\)")
VERDICT = re.compile(r"^lane window (\S+) on .*: (PASS|FAIL.*)$")
LANES = (0, 1)


def read_figures(path):
    """Figures of one lane window log by (lane, name), its corner and its verdict."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, None, f"cannot be read ({error.strerror})"
    figures = {}
    corner = verdict = None
    for line in lines:
        if match := INSERTION.match(line):
            lane = int(match[2])
            figures[lane, "insertion"] = float(match[3])
            figures[lane, "capture flops"] = int(match[4])
        elif match := SPREAD.match(line):
            lane = int(match[2])
            figures[lane, "spread"] = float(match[3])
            figures[lane, "setup side"] = float(match[4])
            figures[lane, "hold side"] = float(match[5])
        elif match := VERDICT.match(line):
            corner, verdict = match[1], match[2]
    if verdict is None:
        return figures, corner, "has no verdict line"
    if verdict != "PASS":
        return figures, corner, f"failed ({verdict})"
    return figures, corner, None


def main():
    parser = argparse.ArgumentParser(description="Compare the lane window figures of a chip-level run with the block's.")
    parser.add_argument("block_log")
    parser.add_argument("chip_log")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    args = parser.parse_args()

    faults = []
    block, block_corner, fault = read_figures(args.block_log)
    if fault:
        faults.append(f"block run {args.block_log} {fault}")
    chip, chip_corner, fault = read_figures(args.chip_log)
    if fault:
        faults.append(f"chip run {args.chip_log} {fault}")
    if block_corner != chip_corner:
        faults.append(f"the runs are at different corners ({block_corner}, {chip_corner})")

    names = ("capture flops", "insertion", "spread", "setup side", "hold side")
    compared = 0
    print(f"{'lane':<5}{'figure':<15}{'block':>9}{'chip':>9}{'difference':>12}")
    for lane in LANES:
        for name in names:
            key = (lane, name)
            if block is None or chip is None or key not in block or key not in chip:
                faults.append(f"lane {lane} {name} is missing from a run")
                continue
            difference = chip[key] - block[key]
            print(f"{lane:<5}{name:<15}{block[key]:>9}{chip[key]:>9}{difference:>12.1f}")
            compared += 1
            limit = 0 if name == "capture flops" else args.tolerance
            if abs(difference) > limit + 1e-9:
                faults.append(f"lane {lane} {name} differs by {difference:.1f} from the block's {block[key]}")

    corner = block_corner or chip_corner or "?"
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"handoff skew {corner}: FAIL, {len(faults)} faults")
        return 1
    print(f"handoff skew {corner}: PASS, {compared} figures of the chip run within {args.tolerance:g} ps of the block's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
