#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed database that the ECO starts from")
    parser.add_argument("--cells", nargs="+", required=True, help="cell reports of the ECO's stages")
    parser.add_argument("--registers", required=True, help="edit list, for the registers that the ECO adds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed = set()
    for path in args.cells:
        for line in open(path):
            words = line.split()
            if words and words[0] == "removed":
                removed.add(words[1])
            elif words and words[0] == "moved":
                sys.exit(f"eco frozen: {path} has a moved start cell, {words[1]}")
    registers = []
    inside = False
    for line in open(args.registers):
        if line.startswith("set eco_registers"):
            inside = True
        elif inside and line.startswith("}"):
            break
        elif inside:
            registers.append(re.match(r"\s*\{\{(\S+)\}", line).group(1))
    if not registers:
        sys.exit(f"eco frozen: no added registers in {args.registers}")

    def quoted(names):
        return "".join(f'  "{name}",\n' for name in sorted(names))

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/eco_frozen.py from the cell reports of the ECO stages (make eco1-frozen).\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('reason = "The ECO adds the dropped-tile counters. Its new registers join the cclk tree at existing leaf '
                  'buffers, and the gates of the old register read cones, which the new cones replace, are removed."\n')
        out.write("except = [\n")
        out.write(quoted(registers))
        out.write(quoted(n.replace("\\", "") for n in removed))
        out.write("]\n")
    print(f"eco frozen: {len(registers)} added registers and {len(removed)} removed cells excepted")


if __name__ == "__main__":
    main()
