#!/usr/bin/env python3
import argparse
import sys


# Each net of a DEF's NETS section as its whole statement, connections and wiring, in one string
def read_nets(path):
    nets = {}
    inside = False
    name = None
    words = []
    for line in open(path):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            return nets
        if not inside or not text:
            continue
        if text.startswith("- "):
            if name is not None:
                sys.exit(f"rerouted nets: {path}: net {name} has no end before {text.split()[1]}")
            name = text.split()[1]
            words = []
        elif name is None:
            sys.exit(f"rerouted nets: {path}: line outside a net: {text[:60]}")
        words.append(text)
        if text.endswith(";"):
            nets[name] = " ".join(words)
            name = None
    sys.exit(f"rerouted nets: {path} has no complete NETS section")


def main():
    parser = argparse.ArgumentParser(description="Counts the nets of a layout change whose wiring differs.")
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--new-prefix", required=True, help="name prefix of the nets that the change adds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", default="rerouted nets")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in after if name in before and after[name] != before[name])
    stray = [name for name in added if not name.startswith(args.new_prefix)]
    with open(args.report, "w") as report:
        for name in added:
            report.write(f"added {name}\n")
        for name in changed:
            report.write(f"changed {name}\n")
        for name in removed:
            report.write(f"removed {name}\n")
    print(f"{args.label}: {len(added) + len(changed)} nets rerouted, {len(added)} new and "
          f"{len(changed)} of the start's, {len(removed)} removed")
    if removed or stray:
        sys.exit(f"{args.label}: the change removed {len(removed)} nets and added {len(stray)} "
                 f"not named {args.new_prefix}* ({args.report})")


if __name__ == "__main__":
    main()
