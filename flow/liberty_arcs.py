#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|[{};]', re.S)
COMMENT = re.compile(r'/\*.*?\*/', re.S)
HEADER = re.compile(r'(\w+)\s*\(([^()]*)\)\s*$')
SIMPLE = re.compile(r'\s*(\w+)\s*:\s*(.*?)\s*$', re.S)
COMPLEX = re.compile(r'\s*(\w+)\s*\(')
STRING = re.compile(r'"([^"]*)"')
TABLES = ("cell_rise", "rise_transition", "cell_fall", "fall_transition")


class Group:
    def __init__(self, kind, name, indent):
        self.kind = kind
        self.name = name
        self.indent = indent
        self.end = None
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def fail(message):
    sys.exit(f"liberty_arcs: {message}")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rb") as stream:
            return stream.read().decode("latin-1")
    except (OSError, EOFError) as error:
        fail(f"cannot read {path}: {error}")


# PARSER
def parse(text, path):
    stack = [Group("file", path, "")]
    statement = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token not in ("{", "}", ";"):
            continue
        body = COMMENT.sub("", text[statement:match.start()])
        if token == "{":
            header = HEADER.search(body)
            if not header:
                line = text.count("\n", 0, match.start()) + 1
                fail(f"{path}:{line}: group header not understood")
            line_start = text.rfind("\n", 0, match.start()) + 1
            indent = re.match(r"[ \t]*", text[line_start:]).group()
            group = Group(header.group(1), header.group(2).strip().strip('"'), indent)
            stack[-1].children.append(group)
            stack.append(group)
        elif token == ";":
            simple = SIMPLE.fullmatch(body)
            listed = COMPLEX.match(body)
            if simple:
                stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
            elif listed:
                stack[-1].attributes[listed.group(1)] = STRING.findall(body)
        else:
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop().end = match.end()
        statement = match.end()
    libraries = stack[0].find("library")
    if len(stack) != 1 or len(libraries) != 1:
        fail(f"{path}: truncated or not a single Liberty library")
    return libraries[0]


def timing_arcs(pin, related, conditional):
    arcs = []
    for arc in pin.find("timing"):
        attributes = arc.attributes
        if (attributes.get("timing_type", "combinational") == "combinational"
                and attributes.get("related_pin") == related
                and ("when" in attributes) == conditional):
            arcs.append(arc)
    return arcs


# SMALLEST TABLE
# The added arc is non-unate, so both edges of the input reach both edges of the output through
# it. It takes the smaller of the conditional arcs' entries, so it never lengthens a late path at
# this corner, and the corner's setup stays as the kit's file gives it. The arc is there for the
# fast corner, which can only attach arcs that the linked cells have.
def smallest_table(kind, sources, where):
    tables = []
    for source in sources:
        found = source.find(kind)
        if len(found) != 1 or "values" not in found[0].attributes:
            fail(f"{where}: no {kind} table in a conditional arc (when {source.attributes['when']})")
        tables.append(found[0])
    first = tables[0]
    indexes = [name for name in ("index_1", "index_2", "index_3") if name in first.attributes]
    grids = [[row.split(",") for row in table.attributes["values"]] for table in tables]
    shape = [len(row) for row in grids[0]]
    for table, grid in zip(tables[1:], grids[1:]):
        if (table.name != first.name or [len(row) for row in grid] != shape
                or any(table.attributes.get(name) != first.attributes[name] for name in indexes)):
            fail(f"{where}: {kind} tables differ in template, index or size")
    try:
        rows = []
        for row_index, width in enumerate(shape):
            entries = []
            for column in range(width):
                candidates = [grid[row_index][column].strip() for grid in grids]
                entries.append(min(candidates, key=float))
            rows.append(", ".join(entries))
        return first.name, [(name, first.attributes[name][0]) for name in indexes], rows
    except (IndexError, ValueError):
        fail(f"{where}: {kind} table not understood")


def timing_text(indent, related, sense, tables):
    lines = [f"{indent}timing () {{", f'{indent}  related_pin : "{related}";']
    if sense:
        lines.append(f"{indent}  timing_sense : {sense};")
    lines.append(f"{indent}  timing_type : combinational;")
    for kind, template, indexes, rows in tables:
        lines.append(f"{indent}  {kind} ({template}) {{")
        lines += [f'{indent}    {name} ("{value}");' for name, value in indexes]
        lines.append(f"{indent}    values ( \\")
        lines += [f'{indent}      "{row}"{", " if number < len(rows) - 1 else " "}\\' for number, row in enumerate(rows)]
        lines += [f"{indent}    );", f"{indent}  }}"]
    lines.append(f"{indent}}}")
    return "\n" + "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library")
    parser.add_argument("fast_library")
    parser.add_argument("output")
    args = parser.parse_args()

    text = read(args.library)
    library = parse(text, args.library)
    fast = parse(read(args.fast_library), args.fast_library)
    cells = {cell.name: cell for cell in library.find("cell")}

    # ARCS TO ADD
    insertions = []
    for fast_cell in fast.find("cell"):
        cell = cells.get(fast_cell.name)
        if cell is None:
            continue
        pins = {pin.name: pin for pin in cell.find("pin")}
        for fast_pin in fast_cell.find("pin"):
            pin = pins.get(fast_pin.name)
            if pin is None:
                continue
            for fast_arc in fast_pin.find("timing"):
                related = fast_arc.attributes.get("related_pin")
                if not related or fast_arc not in timing_arcs(fast_pin, related, conditional=False):
                    continue
                if timing_arcs(pin, related, conditional=False):
                    continue
                where = f"{cell.name} {pin.name} from {related}"
                sources = timing_arcs(pin, related, conditional=True)
                if not sources:
                    fail(f"{where}: no conditional arc to take the tables from")
                tables = []
                for kind in TABLES:
                    if fast_arc.find(kind):
                        tables.append((kind,) + smallest_table(kind, sources, where))
                if not tables:
                    fail(f"{where}: the fast arc has no delay table")
                sense = fast_arc.attributes.get("timing_sense")
                insertions.append((sources[-1].end, timing_text(sources[-1].indent, related, sense, tables)))
                conditions = ", ".join(source.attributes["when"] for source in sources)
                print(f"{cell.name} {pin.name} from {related}: {sense or 'unconditional'} arc, "
                      f"smallest of the arcs when {conditions}")
    if not insertions:
        fail(f"no arc of {args.fast_library} is missing from {args.library}")

    # COPY
    pieces = []
    previous = 0
    for offset, addition in sorted(insertions):
        pieces += [text[previous:offset], addition]
        previous = offset
    pieces.append(text[previous:])
    opener = gzip.open if args.output.endswith(".gz") else open
    with opener(args.output, "wb") as stream:
        stream.write("".join(pieces).encode("latin-1"))
    print(f"liberty_arcs: {len(insertions)} arcs added, written to {args.output}")


if __name__ == "__main__":
    main()
