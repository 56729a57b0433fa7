#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

WINDOW_PITCH = 10.0                 # um; the sign-off command cuts the die into windows of at most this
MARGIN = 0.6                        # um; shapes this close to a window are written with it


class WindowError(Exception):
    pass


def fail(message):
    print(f"FAIL drc windows: {message}")
    sys.exit(1)


# GRID
def die_of(path):
    try:
        with open(path) as handle:
            head = handle.read(1 << 16)
    except OSError as error:
        raise WindowError(f"cannot read {path} ({error.strerror})")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    area = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", head, re.M)
    if not units or not area:
        raise WindowError(f"{path} has no UNITS or rectangular DIEAREA in its header")
    scale = int(units.group(1))
    return [int(value) / scale for value in area.groups()]


class Grid:
    def __init__(self, die):
        self.left, self.bottom, right, top = die
        self.columns = math.ceil((right - self.left) / WINDOW_PITCH)
        self.rows = math.ceil((top - self.bottom) / WINDOW_PITCH)
        self.width = (right - self.left) / self.columns
        self.height = (top - self.bottom) / self.rows

    def names(self):
        return [f"{column}.{row}" for column in range(self.columns) for row in range(self.rows)]

    def zone(self, column, row):
        x = self.left + column * self.width
        y = self.bottom + row * self.height
        return (x - MARGIN, y - MARGIN, x + self.width + MARGIN, y + self.height + MARGIN)

    def __str__(self):
        return f"{self.columns} by {self.rows} windows of {self.width:.2f} x {self.height:.2f} um"


def sort_key(name):
    return tuple(int(part) for part in name.split("."))


# NAMING
def boxes_of(path):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise WindowError(f"cannot read {path} ({error})")
    boxes = []
    for top in layout.top_cells():
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                boxes.append((box.left, box.bottom, box.right, box.top))
                shapes.next()
    return boxes


def place(path, grid):
    """The window whose halo touches the most shapes of the file; a tie is an error."""
    import numpy as np
    boxes = np.array(boxes_of(path), dtype=float).reshape(-1, 4)
    if not len(boxes):
        raise WindowError(f"{path} holds no shapes")
    counts = {}
    for name in grid.names():
        left, bottom, right, top = grid.zone(*sort_key(name))
        touching = (boxes[:, 0] <= right) & (boxes[:, 2] >= left) & (boxes[:, 1] <= top) & (boxes[:, 3] >= bottom)
        counts[name] = int(touching.sum())
    ranked = sorted(counts, key=lambda name: -counts[name])
    if counts[ranked[0]] == counts[ranked[1]]:
        raise WindowError(f"{path} fits windows {ranked[0]} and {ranked[1]} alike ({counts[ranked[0]]} of {len(boxes)} shapes)")
    return ranked[0], counts[ranked[0]], len(boxes)


def judged(run, grid, jobs=1):
    """Window file and grid name of every window that a run wrote, in file order."""
    files = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if not files:
        raise WindowError(f"{run} holds no window GDS in its drc folder")
    files.sort(key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if jobs > 1:
        with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
            places = list(pool.map(place, files, [grid] * len(files)))
    else:
        places = [place(path, grid) for path in files]
    found = [(os.path.basename(path), *each) for path, each in zip(files, places)]
    names = [name for _, name, _, _ in found]
    if len(set(names)) != len(names):
        raise WindowError(f"two window files of {run} fall on one grid place")
    return found


# DRAWS
def digest(path):
    hashed = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                hashed.update(block)
    except OSError as error:
        raise WindowError(f"cannot read {path} ({error.strerror})")
    return hashed.hexdigest()


def session_members(session):
    members = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[3]) == session and fields[0] != "Z":
            members.append(int(entry))
    return members


def stop(process):
    # The command is killed first, so that it starts no further deck. Its deck processes run in
    # groups of their own and are then killed one by one, as members of its session.
    process.kill()
    process.wait()
    for attempt in range(10):
        members = session_members(process.pid)
        if not members:
            return
        for pid in members:
            try:
                os.kill(pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        time.sleep(1)
    fail(f"processes of session {process.pid} outlived SIGKILL")


def folder_of(root, draw):
    return os.path.join(root, "default" if draw == "default" else f"seed_{draw}")


def start(args, draw):
    out = folder_of(args.root, draw)
    command = ["signoff", "run", args.config, "--only", "drc", "-j", str(args.jobs), "--out", out]
    if draw != "default":
        command[5:5] = ["--seed", draw]
    os.makedirs(args.root, exist_ok=True)
    log = open(out + ".log", "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    return {"draw": draw, "out": out, "process": process, "log": log, "started": time.time()}


def written(out):
    # The command writes every window's GDS before it starts the deck on the first one.
    return bool(glob.glob(os.path.join(out, "drc", "window*.log*")))


def record(out, draw, layout, grid, seconds, keep):
    found = judged(out, grid)
    with open(os.path.join(out, "windows.txt"), "w") as handle:
        handle.write(f"draw {draw}\nlayout {layout}\nseconds {seconds:.0f}\n")
        for file, name, touching, shapes in found:
            handle.write(f"{file} {name} {touching} {shapes}\n")
    if not keep:
        for path in glob.glob(os.path.join(out, "drc", "window*.gds")):
            os.remove(path)
        for part in ("layout", "routing"):
            shutil.rmtree(os.path.join(out, part), ignore_errors=True)
    return f"{draw}: {len(found)} windows written after {seconds:.0f} s: " + \
        " ".join(sorted((name for _, name, _, _ in found), key=sort_key))


def configured(config, key):
    try:
        with open(config, "rb") as handle:
            path = tomllib.load(handle).get("files", {}).get(key)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config} ({error})")
    if not path:
        fail(f"{config} gives no {key} under [files]")
    return path


def drawn_on(out, layout):
    try:
        with open(os.path.join(out, "windows.txt")) as handle:
            return f"layout {layout}\n" in handle.read()
    except OSError:
        return False


def draw(args):
    for key, given in (("gds", args.gds), ("def", args.def_file)):
        path = configured(args.config, key)
        if not (os.path.exists(path) and os.path.exists(given) and os.path.samefile(path, given)):
            fail(f"{args.config} reads {path} as its {key}, not {given}")
    grid = Grid(die_of(args.def_file))
    layout = f"{digest(args.gds)} {digest(args.def_file)}"
    waiting = [draw for draw in args.draws if not drawn_on(folder_of(args.root, draw), layout)]
    running, naming, failed = [], {}, []

    # Naming takes about half a minute a draw, so a worker names while the loop starts and stops draws
    with concurrent.futures.ProcessPoolExecutor(max_workers=1) as namer:
        while waiting or running or naming:
            while waiting and len(running) < args.parallel:
                running.append(start(args, waiting.pop(0)))
            time.sleep(2)
            for run in list(running):
                if written(run["out"]):
                    running.remove(run)
                    stop(run["process"])
                    run["log"].close()
                    files = glob.glob(os.path.join(run["out"], "drc", "window*.gds"))
                    seconds = max(map(os.path.getmtime, files)) - run["started"]
                    naming[run["draw"]] = namer.submit(record, run["out"], run["draw"], layout, grid, seconds, args.keep)
                elif run["process"].poll() is not None or time.time() - run["started"] > args.timeout:
                    running.remove(run)
                    stop(run["process"])
                    run["log"].close()
                    failed.append(run["draw"])
                    print(f"{run['draw']}: no window GDS after {time.time() - run['started']:.0f} s; see {run['out']}.log",
                          flush=True)
            for each, future in list(naming.items()):
                if future.done():
                    del naming[each]
                    try:
                        print(future.result(), flush=True)
                    except WindowError as error:
                        failed.append(each)
                        print(f"{each}: {error}", flush=True)
    if failed:
        fail(f"draws {' '.join(failed)} gave no named windows")


# PLAN
def read_draws(root, layout):
    draws = {}
    for path in glob.glob(os.path.join(root, "*", "windows.txt")):
        with open(path) as handle:
            lines = handle.read().splitlines()
        header = dict(line.split(" ", 1) for line in lines[:3])
        if set(header) != {"draw", "layout", "seconds"}:
            fail(f"cannot read the header of {path}")
        if header["layout"] != layout:
            fail(f"{path} was drawn on another layout")
        names = []
        for line in lines[3:]:
            words = line.split()
            if len(words) != 4 or not re.fullmatch(r"\d+\.\d+", words[1]):
                fail(f"cannot read '{line}' in {path}")
            names.append(words[1])
        draws[header["draw"]] = (set(names), int(header["seconds"]))
    return draws


def label(draw):
    return "default" if draw == "default" else f"seed {draw}"


def greedy(draws, reachable):
    chosen = ["default"]
    covered = set(draws["default"][0])
    while covered != reachable:
        best = max((draw for draw in draws if draw not in chosen),
                   key=lambda draw: (len(draws[draw][0] - covered), -int(draw)))
        chosen.append(best)
        covered |= draws[best][0]
    return chosen


def cover(draws, reachable, budget=2_000_000):
    """Fewest seeds that with the default draw reach every reachable window, and whether the search finished."""
    seeds = sorted((draw for draw in draws if draw != "default"), key=int)
    chosen = ["default"]
    covered = set(draws["default"][0])

    # A window that one seed alone reaches forces that seed
    while True:
        forced = {reach[0] for reach in ([seed for seed in seeds if name in draws[seed][0] and seed not in chosen]
                                         for name in reachable - covered) if len(reach) == 1}
        if not forced:
            break
        for seed in sorted(forced, key=int):
            chosen.append(seed)
            covered |= draws[seed][0]

    # The rest by iterative deepening, branching on the window that the fewest seeds reach
    nodes = 0

    def search(covered, picked, limit):
        nonlocal nodes
        nodes += 1
        left = reachable - covered
        if not left:
            return picked
        gain = max(len(draws[seed][0] & left) for seed in seeds)
        if nodes > budget or len(picked) + -(-len(left) // gain) > limit:
            return None
        name = min(left, key=lambda name: (sum(name in draws[seed][0] for seed in seeds), sort_key(name)))
        for seed in sorted((seed for seed in seeds if name in draws[seed][0]),
                           key=lambda seed: (-len(draws[seed][0] & left), int(seed))):
            found = search(covered | draws[seed][0], picked + [seed], limit)
            if found is not None:
                return found
        return None

    fallback = greedy(draws, reachable)
    for limit in range(len(fallback) - len(chosen) + 1):
        found = search(covered, [], limit)
        if found is not None:
            return order(draws, chosen + found), True
        if nodes > budget:
            break
    return fallback, nodes <= budget


def order(draws, chosen):
    """The default draw first, then each seed by the windows that it adds."""
    ordered, covered, rest = ["default"], set(draws["default"][0]), [draw for draw in chosen if draw != "default"]
    while rest:
        best = max(rest, key=lambda draw: (len(draws[draw][0] - covered), -int(draw)))
        ordered.append(best)
        rest.remove(best)
        covered |= draws[best][0]
    return ordered


def plan(args):
    grid = Grid(die_of(args.def_file))
    layout = f"{digest(args.gds)} {digest(args.def_file)}"
    draws = read_draws(args.root, layout)
    if "default" not in draws or len(draws) < 2:
        fail(f"{args.root} holds no default draw, or no seed")
    seeds = sorted((draw for draw in draws if draw != "default"), key=int)
    reach = {name: [draw for draw in ["default"] + seeds if name in draws[draw][0]] for name in grid.names()}
    stray = set().union(*(names for names, _ in draws.values())) - set(reach)
    if stray:
        fail(f"windows {' '.join(sorted(stray))} lie outside the {grid}")
    reachable = {name for name in reach if reach[name]}
    chosen, smallest = cover(draws, reachable)
    first = {}
    for draw in chosen:
        for name in draws[draw][0]:
            first.setdefault(name, draw)

    print(f"grid: {grid}; draws: default and {len(seeds)} seeds ({seeds[0]} to {seeds[-1]})")
    sizes = sorted(len(names) for names, _ in draws.values())
    times = sorted(seconds for _, seconds in draws.values())
    print(f"windows per draw: {sizes[0]} to {sizes[-1]}; windows written after {times[0]} to {times[-1]} s")
    print(f"{'window':8} {'draws':>5} {'planned':10} reached by")
    for name in sorted(reach, key=sort_key):
        shown = " ".join("d" if draw == "default" else draw for draw in reach[name])
        print(f"{name:8} {len(reach[name]):5} {label(first[name]) if name in first else '-':10} {shown}")
    union = set()
    print("cover:")
    for draw in chosen:
        added = draws[draw][0] - union
        union |= draws[draw][0]
        print(f"  {label(draw):10} {len(draws[draw][0]):3} windows, {len(added):3} new, {len(union):3} in all")
    unreached = sorted(set(reach) - reachable, key=sort_key)
    print(f"seeds: {' '.join(draw for draw in chosen if draw != 'default')}"
          + ("" if smallest else " (greedy; the search for a smaller set ran out of its budget)"))
    print(f"reachable: {len(reachable)} of {len(reach)}")
    print(f"unreached: {len(unreached)}: {' '.join(unreached)}")


def main():
    parser = argparse.ArgumentParser(description="Draws of the sign-off DRC windows, and the seeds that cover the die.")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--gds", required=True, help="the layout's GDS")
    parser.add_argument("--root", required=True, help="folder of the draws, one --out folder each")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="start drc runs and stop each once its window GDS are written")
    drawing.add_argument("--config", required=True)
    drawing.add_argument("--jobs", type=int, default=2)
    drawing.add_argument("--parallel", type=int, default=3)
    drawing.add_argument("--timeout", type=float, default=1200)
    drawing.add_argument("--keep", action="store_true", help="keep the window GDS and the exported layout")
    drawing.add_argument("draws", nargs="+", help="'default' or seeds")
    commands.add_parser("plan", help="table of the windows and the draws that reach them, and a covering set")
    args = parser.parse_args()
    try:
        if args.command == "draw":
            for each in args.draws:
                if each != "default" and not each.isdigit():
                    fail(f"a draw is 'default' or a seed, not '{each}'")
            draw(args)
        else:
            plan(args)
    except WindowError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
