import argparse
import glob
import os
import re
import statistics
import sys

import klayout.db as db

# The sign-off's DRC draw cuts the die into a grid of windows and leaves the GDS of each window
# that it judged in its drc folder, with the shapes that cross its edge uncut. A window is named
# column.row from the die's south-west corner, by the median centre of its small shapes (under
# 5 um either way) on M1, or on every layer where M1 has none; they lie within it or its halo.
SMALL = 5.0
M1 = (19, 0)                        # the kit's GDS layer of M1


def main():
    parser = argparse.ArgumentParser(description="Lists the windows that sign-off DRC draws judged.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("runs", nargs="+", help="sign-off output folders of --only drc runs")
    args = parser.parse_args()
    width = args.die[0] / args.grid[0]
    height = args.die[1] / args.grid[1]
    union = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda f: int(re.search(r"window(\d+)\.gds$", f).group(1)))
        if not files:
            sys.exit(f"drc windows: {run} holds no window GDS")
        markers = os.path.join(run, "drc", "violations.txt")
        windows = []
        for path in files:
            layout = db.Layout()
            layout.read(path)
            xs, ys = [], []
            m1 = layout.find_layer(*M1)
            # M1 first, since it is quick; a window over a macro alone has none, and takes every layer
            for layers in ([m1] if m1 is not None else [], layout.layer_indexes()):
                for top in layout.top_cells():
                    for layer in layers:
                        shapes = top.begin_shapes_rec(layer)
                        while not shapes.at_end():
                            box = shapes.shape().dbbox().transformed(shapes.dtrans())
                            if box.width() < SMALL and box.height() < SMALL:
                                xs.append(box.center().x)
                                ys.append(box.center().y)
                            shapes.next()
                if xs:
                    break
            if not xs:
                sys.exit(f"drc windows: {path} has no small shapes to place it by")
            centre = db.DPoint(statistics.median(xs), statistics.median(ys))
            column = int(centre.x // width)
            row = int(centre.y // height)
            windows.append((column, row))
        names = sorted(set(windows))
        if len(names) != len(windows):
            sys.exit(f"drc windows: two windows of {run} fall in one grid place")
        union |= set(names)
        print(f"{run}: {len(names)} windows: " + " ".join(f"{c}.{r}" for c, r in names))
    total = args.grid[0] * args.grid[1]
    missing = sorted(set((c, r) for c in range(args.grid[0]) for r in range(args.grid[1])) - union)
    print(f"union: {len(union)} of {total} windows")
    print(f"not judged: {len(missing)}: " + " ".join(f"{c}.{r}" for c, r in missing))


if __name__ == "__main__":
    main()
