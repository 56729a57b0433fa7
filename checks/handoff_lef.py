import argparse
import sys
import tomllib
from collections import Counter


class Unreadable(Exception):
    pass


# DEF
# DEF orientations as functions of a point relative to the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def def_tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split("#", 1)[0].split()


def read_def(path):
    """Units, die box and ports {name: {direction, use, ports: [[(layer, box)]]}} of a DEF."""
    tokens = def_tokens(path)
    units = die = None
    ports = {}
    for token in tokens:
        if token == "UNITS":
            words = [next(tokens) for _ in range(3)]
            units = int(float(words[2]))
        elif token == "DIEAREA":
            points = []
            for word in tokens:
                if word == ";":
                    break
                if word not in "()":
                    points.append(int(word))
            xs, ys = points[0::2], points[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif token == "PINS":
            statement = []
            for word in tokens:
                if word == "END":
                    break
                statement.append(word)
                if word == ";":
                    if statement[0] == "-":
                        name, port = read_def_pin(statement)
                        ports[name] = port
                    statement = []
            break
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA before its PINS")
    return units, die, ports


def read_def_pin(words):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    shapes = []
    place = None

    def close_port():
        if shapes or place:
            if place is None:
                raise Unreadable(f"pin {name} has a port without a location")
            x0, y0, orient = place
            turn = ORIENTATIONS[orient]
            placed = []
            for layer, (ax, ay, bx, by) in shapes:
                (px, py), (qx, qy) = turn(ax, ay), turn(bx, by)
                placed.append((layer, (x0 + min(px, qx), y0 + min(py, qy), x0 + max(px, qx), y0 + max(py, qy))))
            pin["ports"].append(placed)

    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif keyword == "USE":
                pin["use"] = words[index + 2]
            elif keyword == "PORT":
                close_port()
                shapes, place = [], None
            elif keyword == "LAYER":
                layer = words[index + 2]
                at = words.index("(", index)
                numbers = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
                if words[at + 3] != ")" or words[at + 4] != "(" or words[at + 7] != ")":
                    raise Unreadable(f"pin {name} has a LAYER shape that is not a rectangle")
                shapes.append((layer, tuple(numbers)))
                index = at + 7
            elif keyword in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                if place[2] not in ORIENTATIONS:
                    raise Unreadable(f"pin {name} has orientation {place[2]}")
            elif keyword in ("POLYGON", "VIA"):
                raise Unreadable(f"pin {name} has a {keyword} shape, which this check does not read")
        index += 1
    close_port()
    return name, pin


# LEF
def read_lef(path, macro_name):
    """Size, pins and obstructions of one macro of a LEF, in microns."""
    size = None
    pins = {}
    obstructions = []
    macro = pin = port = section = None
    layer = None
    with open(path) as handle:
        lines = [line.split("#", 1)[0].split() for line in handle]
    for number, words in enumerate(lines, 1):
        if not words:
            continue
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif macro != macro_name:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "PORT":
            port = []
            pin["ports"].append(port)
            layer = None
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            numbers = [word for word in words[1:] if word != ";"]
            if numbers[0] == "MASK":
                numbers = numbers[2:]
            if layer is None or len(numbers) != 4:
                raise Unreadable(f"{where}: RECT without a layer or with {len(numbers)} numbers")
            box = tuple(float(value) for value in numbers)
            if section == "obs":
                obstructions.append((layer, box))
            elif port is not None:
                port.append((layer, box))
            else:
                raise Unreadable(f"{where}: RECT outside a PORT")
        elif keyword in ("POLYGON", "VIA"):
            raise Unreadable(f"{where}: {keyword} shape, which this check does not read")
        elif keyword == "END" and len(words) == 1:
            if section == "obs":
                section = None
            port = None
        elif keyword == "END" and words[1] == macro_name:
            macro = None
    if size is None:
        raise Unreadable(f"{path} has no macro {macro_name}")
    return size, pins, obstructions


def to_units(box, scale, where):
    converted = []
    for value in box:
        scaled = value * scale
        if abs(scaled - round(scaled)) > 1e-6:
            raise Unreadable(f"{where}: {value} is off the DEF's grid")
        converted.append(round(scaled))
    return tuple(converted)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, point):
    return outer[0] <= point[0] <= outer[2] and outer[1] <= point[1] <= outer[3]


# CHECKS
def compare_pins(def_ports, lef_pins, scale, lef_path):
    faults = []
    for name in sorted(set(def_ports) - set(lef_pins)):
        faults.append(f"the LEF lacks port {name}")
    for name in sorted(set(lef_pins) - set(def_ports)):
        faults.append(f"the LEF has pin {name}, no port of the layout")
    lef_shapes = {}
    for name in sorted(set(def_ports) & set(lef_pins)):
        port, pin = def_ports[name], lef_pins[name]
        for field in ("direction", "use"):
            if port[field] != pin[field]:
                faults.append(f"{name} has {field} {pin[field]} in the LEF, {port[field]} in the DEF")
        expected = Counter(shape for shapes in port["ports"] for shape in shapes)
        found = Counter((layer, to_units(box, scale, f"{lef_path} pin {name}"))
                        for shapes in pin["ports"] for layer, box in shapes)
        lef_shapes[name] = list(found)
        if len(port["ports"]) != len(pin["ports"]):
            faults.append(f"{name} has {len(pin['ports'])} ports in the LEF, {len(port['ports'])} in the DEF")
        if not expected:
            faults.append(f"{name} has no shape in the DEF")
        for layer, box in sorted(expected - found):
            faults.append(f"{name} lacks {layer} {box} in the LEF")
        for layer, box in sorted(found - expected):
            faults.append(f"{name} has {layer} {box} in the LEF, not in the DEF")
    return faults, lef_shapes


def check_blockages(obstructions, lef_pins, lef_shapes, blocked, die, scale, lef_path):
    faults = []
    boxes = [(layer, to_units(box, scale, f"{lef_path} OBS")) for layer, box in obstructions]
    for layer in blocked:
        if not any(obstruction_layer == layer and contains(box, die[:2]) and contains(box, die[2:])
                   for obstruction_layer, box in boxes):
            faults.append(f"{layer} is not blocked over the die")
    for name, shapes in lef_shapes.items():
        if lef_pins[name]["use"] not in ("POWER", "GROUND"):
            continue
        for layer, box in shapes:
            if any(obstruction_layer == layer and overlaps(box, obstruction)
                   for obstruction_layer, obstruction in boxes):
                faults.append(f"supply pin {name} {layer} {box} lies under a blockage")
    return faults


def check_feeds(feeds_path, lef_shapes, scale):
    with open(feeds_path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        raise Unreadable(f"{feeds_path} has no [power] sources")
    faults = []
    count = 0
    for net, points in sorted(sources.items()):
        for layer, x, y in points:
            count += 1
            point = (round(x * scale), round(y * scale))
            if not any(shape_layer == layer and contains(box, point) for shape_layer, box in lef_shapes.get(net, [])):
                faults.append(f"feed point {net} {layer} ({x}, {y}) lies on no {net} pin of the LEF")
    return faults, count


def check_pin_order(pins_path, lef_shapes, die, scale):
    faults = []
    count = 0
    with open(pins_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise Unreadable(f"{pins_path}:{number} is not 'pin edge position'")
            name, edge, position = words[0], words[1], float(words[2])
            count += 1
            shapes = lef_shapes.get(name)
            if not shapes:
                faults.append(f"{name} of the pin order is no pin of the LEF")
                continue
            box = shapes[0][1]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            found_edge, gap = "west", x - die[0]
            for candidate, distance in (("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)):
                if distance < gap:
                    found_edge, gap = candidate, distance
            along = (y - die[1]) if found_edge in ("west", "east") else (x - die[0])
            if found_edge != edge or abs(along / scale - position) > 0.0015:
                faults.append(f"{name} is at {found_edge} {along / scale:.3f} in the LEF, {edge} {position:.3f} in the pin order")
    if not count:
        raise Unreadable(f"{pins_path} lists no pin")
    return faults, count


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a hand-off LEF with the ports of the layout's DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--blocked", default="", help="layers that must be blocked over the die, comma separated")
    parser.add_argument("--feeds", help="sign-off configuration whose [power] sources must lie on the supply pins")
    parser.add_argument("--pins", help="pin order, one 'pin edge position' a line")
    args = parser.parse_args()

    try:
        units, die, def_ports = read_def(args.def_path)
        size, lef_pins, obstructions = read_lef(args.lef, args.macro)
        if not def_ports or not lef_pins:
            raise Unreadable("no ports read")
        scale = units
        faults, lef_shapes = compare_pins(def_ports, lef_pins, scale, args.lef)
        die_size = (die[2] - die[0], die[3] - die[1])
        if to_units(size, scale, f"{args.lef} SIZE") != die_size:
            faults.append(f"the LEF's size {size} is not the die's {die_size}")
        blocked = [layer for layer in args.blocked.split(",") if layer]
        faults += check_blockages(obstructions, lef_pins, lef_shapes, blocked, die, scale, args.lef)
        feeds = orders = 0
        if args.feeds:
            found, feeds = check_feeds(args.feeds, lef_shapes, scale)
            faults += found
        if args.pins:
            found, orders = check_pin_order(args.pins, lef_shapes, die, scale)
            faults += found
    except (OSError, Unreadable, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {args.lef} could not be compared: {error}")
        return 1

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults:
        print(f"handoff lef: FAIL, {len(faults)} faults")
        return 1
    supplies = sum(1 for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND"))
    shapes = sum(len(shapes) for shapes in lef_shapes.values())
    print(f"PASS {args.lef} holds the {len(lef_pins)} ports of {args.def_path} ({supplies} supplies), "
          f"{shapes} shapes each at its layer and rectangle")
    if blocked:
        print(f"PASS {', '.join(blocked)} blocked over the die, no supply pin under a blockage")
    if args.feeds:
        print(f"PASS the {feeds} feed points of {args.feeds} lie on supply pins of their nets")
    if args.pins:
        print(f"PASS the {orders} pins of {args.pins} are at their edge and position")
    print("handoff lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
