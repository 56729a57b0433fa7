#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"scan chain insert: {message}")


# Rows of the record are Tcl lists: chain, clock, edge and instance, the instance in braces where
# its name holds brackets or a dollar sign
def read_record(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split(None, 3)
        if len(words) != 4 or not words[0].isdigit() or words[2] not in ("rise", "fall"):
            fail(f"{path}:{number}: not a row of chain, clock, edge and instance: {line[:80]}")
        name = words[3]
        if name.startswith("{") and name.endswith("}"):
            name = name[1:-1]
        elif " " in name:
            fail(f"{path}:{number}: more than one instance in a row")
        rows.append({"chain": int(words[0]), "clock": words[1], "edge": words[2], "name": name, "line": line})
    if not rows:
        fail(f"{path} has no rows")
    return rows


# Names compare without the escapes of the database
def plain(name):
    return name.replace("\\", "")


def element(name):
    return name if re.fullmatch(r"[A-Za-z0-9_.]+", name) else "{" + name + "}"


def lengths(rows):
    count = {}
    for row in rows:
        count[row["chain"]] = count.get(row["chain"], 0) + 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Writes a scan chain record with one flop inserted after another.")
    parser.add_argument("--chains", required=True, help="record of the start, one row a flop in shift order")
    parser.add_argument("--after", required=True, help="flop of the record that the new one follows")
    parser.add_argument("--insert", required=True, help="flop that joins the chain")
    parser.add_argument("--edge", choices=("rise", "fall"), default="rise", help="clock edge of the new flop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_record(args.chains)
    before = lengths(rows)

    places = [index for index, row in enumerate(rows) if plain(row["name"]) == plain(args.after)]
    if len(places) != 1:
        fail(f"{args.after} is in the record {len(places)} times, not once")
    if any(plain(row["name"]) == plain(args.insert) for row in rows):
        fail(f"{args.insert} is already in the record")
    at = places[0]
    after = rows[at]
    chain = after["chain"]

    # Falling-edge flops lead each chain, so that a shift moves every bit one stage.
    if args.edge == "fall" and after["edge"] == "rise":
        fail(f"a falling-edge flop cannot follow the rising-edge flop {args.after}")
    if args.edge == "rise" and at + 1 < len(rows) and rows[at + 1]["chain"] == chain and rows[at + 1]["edge"] == "fall":
        fail(f"a rising-edge flop cannot come before the falling-edge flop {rows[at + 1]['name']}")

    new = {"chain": chain, "clock": after["clock"], "edge": args.edge, "name": args.insert,
           "line": f"{chain} {after['clock']} {args.edge} {element(args.insert)}"}
    rows.insert(at + 1, new)
    following = rows[at + 2]["name"] if at + 2 < len(rows) and rows[at + 2]["chain"] == chain else "the scan output"

    with open(args.out, "w") as record:
        for row in rows:
            record.write(row["line"] + "\n")

    print(f"scan chain insert: {args.insert} joins chain {chain} ({after['clock']}) after {plain(args.after)}, "
          f"before {plain(following)}")
    changed = lengths(rows)
    for index in sorted(changed):
        note = f", {before[index]} before" if changed[index] != before.get(index) else ""
        print(f"scan chain insert: chain {index} has {changed[index]} flops{note}")


if __name__ == "__main__":
    main()
