import argparse
import sys


def pin_shapes(path):
    """Every pin's direction and shapes in a LEF, as sorted text lines."""
    lines = []
    pin = direction = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, direction, layer = words[1], "", None
        elif pin and words[0] == "DIRECTION":
            direction = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if layer is None or len(words) != 5:
                sys.exit(f"lef pins: {path} line {number}: a shape with no layer or not four numbers")
            lines.append(f"{pin} {direction} {layer} " + " ".join(f"{float(value):.3f}" for value in words[1:]))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    if not lines:
        sys.exit(f"lef pins: {path} holds no pin shapes")
    return sorted(lines)


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--reference", help="file of pin shapes to compare against")
parser.add_argument("--write", help="write the pin shapes to this file")
args = parser.parse_args()

shapes = pin_shapes(args.lef)
if args.write:
    with open(args.write, "w") as out:
        out.write(f"# pin direction layer x0 y0 x1 y1 (um), written by checks/lef_pins.py from {args.lef.split('/')[-1]}\n")
        out.write("\n".join(shapes) + "\n")
if args.reference:
    reference = [line.strip() for line in open(args.reference) if line.strip() and not line.startswith("#")]
    missing = sorted(set(reference) - set(shapes))
    extra = sorted(set(shapes) - set(reference))
    for line in missing[:10]:
        print(f"FAIL lef pins: the reference has {line}, the LEF does not")
    for line in extra[:10]:
        print(f"FAIL lef pins: the LEF has {line}, the reference does not")
    if missing or extra:
        print(f"lef pins: FAIL, {len(missing)} reference shapes missing and {len(extra)} new")
        sys.exit(1)
    print(f"lef pins: PASS, {len(shapes)} pin shapes equal the reference's")
