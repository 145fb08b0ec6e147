#!/usr/bin/env python3
"""Windows of the die that sign-off's sampled DRC ran on, read from the clips in its out folders."""

import argparse
import json
import math
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0

# Each clip holds every shape that touches its window grown by 0.6 um, and
# shapes that cross the window are kept whole, so the window is found as the
# one that the clip's shapes touch, not from the clip's bounding box.
HALO_UM = 0.6

# A clip is placed when at most a fifth of its shapes miss the window's grown
# box, and every other window is missed by a quarter of them and by twice as
# many. A clip often holds one stray cell away from its window, which weighs
# heavily in the sparse clips over the top's keep-out. Beside the keep-out
# the next window can share well over half of a clip.
MISS_MOST = 0.2
MISS_OTHERS = 0.25

# Clips stick out of the die by at most a wire end
DIE_SLACK_UM = 1.0

COUNT_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Refused(Exception):
    pass


def die_from_def(path):
    """Design name and die box in microns, from the DEF's header."""
    name = units = die = None
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:1] == ["DESIGN"]:
                name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["COMPONENTS"]:
                break
    if name is None or units is None or die is None:
        raise Refused(f"no design name, units or die area in {path}")
    return name, tuple(value / units for value in die)


class Grid:
    """The die cut into equal windows of at most 10 um a side, numbered from the south-west corner."""

    def __init__(self, die):
        self.die = die
        width, height = die[2] - die[0], die[3] - die[1]
        self.columns = math.ceil(width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / WINDOW_UM - 1e-9)
        self.pitch = (width / self.columns, height / self.rows)

    def __len__(self):
        return self.columns * self.rows

    def box(self, column, row):
        x0 = self.die[0] + column * self.pitch[0]
        y0 = self.die[1] + row * self.pitch[1]
        return (x0, y0, x0 + self.pitch[0], y0 + self.pitch[1])

    def cell_of(self, x, y):
        column = int((x - self.die[0]) / self.pitch[0])
        row = int((y - self.die[1]) / self.pitch[1])
        return min(max(column, 0), self.columns - 1), min(max(row, 0), self.rows - 1)

    def all(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


def place(path, design, die):
    """Grid window of one clip, or Refused with the reason."""
    grid = Grid(die)
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Refused(f"{path.name}: unreadable ({error})")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        raise Refused(f"{path.name}: top cell {[cell.name for cell in tops]}, not {design}")
    top = tops[0]

    # Shapes by layer, as drawn
    layers = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    total = sum(db.Region(top.begin_shapes_rec(index)).count() for index in layers)
    if total == 0:
        raise Refused(f"{path.name}: no shapes")

    extent = top.dbbox()
    slack = DIE_SLACK_UM
    if (extent.left < die[0] - slack or extent.bottom < die[1] - slack
            or extent.right > die[2] + slack or extent.top > die[3] + slack):
        raise Refused(f"{path.name}: shapes reach {extent}, outside the die {die}")

    # First guess
    # The busiest layer whose shapes lie within a few windows gives the spot.
    # Layers with wires that run on across the die are no guide.
    compact = []
    for index in layers:
        box = top.dbbox_per_layer(index)
        if box.width() <= 3 * grid.pitch[0] and box.height() <= 3 * grid.pitch[1]:
            compact.append((db.Region(top.begin_shapes_rec(index)).count(), box))
    if not compact:
        raise Refused(f"{path.name}: every layer runs over more than three windows")
    centre = max(compact, key=lambda item: item[0])[1].center()
    guess = grid.cell_of(centre.x, centre.y)

    # Misses of the windows around the guess
    scores = []
    for column in range(guess[0] - 2, guess[0] + 3):
        for row in range(guess[1] - 2, guess[1] + 3):
            if not (0 <= column < grid.columns and 0 <= row < grid.rows):
                continue
            x0, y0, x1, y1 = grid.box(column, row)
            grown = db.DBox(x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM)
            touching = sum(db.Region(top.begin_shapes_rec_touching(index, grown)).count() for index in layers)
            misses = total - touching
            scores.append((misses, (column, row)))
    scores.sort()
    best_misses, best = scores[0]
    others = scores[1][0] if len(scores) > 1 else total
    if best_misses > MISS_MOST * total or others < max(MISS_OTHERS * total, 2 * best_misses):
        raise Refused(f"{path.name}: fits no single window ({best_misses} of {total} shapes miss window {best}, "
                      f"{others} miss the next best)")
    return best, best_misses, others, total


def clip_folder(folder):
    """The folder that holds the window clips of an out folder, or the folder itself."""
    folder = Path(folder)
    return folder / "drc" if (folder / "drc").is_dir() else folder


def window_number(path):
    return int(re.fullmatch(r"window(\d+)\.gds", path.name).group(1))


def run_counts(folder):
    """Windows drawn and windows in the die, from the note of the run's report, if it has one."""
    report = Path(folder) / "report.json"
    if not report.is_file():
        return None, "no report.json"
    drc = json.loads(report.read_text()).get("checks", {}).get("drc")
    if not drc:
        return None, "no drc in report.json"
    items = " ".join(f"{item['name']} {item['status']}" for item in drc.get("items", []))
    status = f"drc {drc.get('status')} ({items})"
    for note in drc.get("notes", []):
        found = COUNT_NOTE.search(note)
        if found:
            return (int(found.group(1)), int(found.group(2))), status
    return None, status


def fmt_window(grid, window):
    x0, y0, x1, y1 = grid.box(*window)
    return f"({window[0]:2d},{window[1]:2d})  {x0:8.3f} {y0:8.3f} {x1:8.3f} {y1:8.3f}"


def coverage_map(grid, marked):
    """One line per row of windows, north at the top, with the symbol of the first set that holds each window."""
    lines = []
    for row in reversed(range(grid.rows)):
        marks = []
        for column in range(grid.columns):
            marks.append(next((symbol for symbol, windows in marked if (column, row) in windows), "."))
        lines.append(f"  {row:3d}  {''.join(marks)}")
    return lines


MAP_LINE = re.compile(r"^ {2,}(\d+) {2}([0-9a-z.]+)$")
UNION_LINE = re.compile(r"union of (\d+) runs?: (\d+) of (\d+) windows drawn")
RUN_LINE = re.compile(r"^ +([0-9a-z]) {2}(\S+): (\d+) drawn, (\d+) not drawn by an earlier run$")


def recorded_runs(path, grid):
    """Runs and the windows that each drew first, from the map that this script printed into a run record.

    The record must hold one map of the die's rows and columns, north at the
    top, and the list of the runs whose symbols the map uses."""
    lines = Path(path).read_text().splitlines()
    unions = [number for number, line in enumerate(lines)
              if (found := UNION_LINE.search(line)) and int(found.group(3)) == len(grid)]
    if len(unions) != 1:
        raise Refused(f"{path}: {len(unions)} lists of runs over {len(grid)} windows, not one")
    names = {}
    for line in lines[unions[0] + 1:]:
        found = RUN_LINE.match(line)
        if not found:
            break
        names[found.group(1)] = (found.group(2), int(found.group(4)))
    drawn = int(UNION_LINE.search(lines[unions[0]]).group(2))
    maps = []
    current = []
    for line in lines + [""]:
        found = MAP_LINE.match(line)
        if found and len(found.group(2)) == grid.columns:
            current.append((int(found.group(1)), found.group(2)))
        else:
            if current:
                maps.append(current)
            current = []
    if len(maps) != 1:
        raise Refused(f"{path}: {len(maps)} maps of {grid.columns} columns, not one")
    rows = maps[0]
    if [row for row, _ in rows] != list(reversed(range(grid.rows))):
        raise Refused(f"{path}: the map's rows are {[row for row, _ in rows]}, "
                      f"not {grid.rows - 1} down to 0")
    first = {}
    for row, marks in rows:
        for column, mark in enumerate(marks):
            if mark != ".":
                first.setdefault(mark, set()).add((column, row))
    # A run that drew no window first has no symbol in the map
    symbols = "123456789abcdefghijklmnopqrstuvwxyz"
    listed = sorted(names, key=symbols.index)
    if listed != list(symbols[:len(listed)]):
        raise Refused(f"{path}: the runs listed are {''.join(listed)}, not a run of 1 onwards")
    unlisted = sorted(set(first) - set(names))
    if unlisted:
        raise Refused(f"{path}: no run named for symbol {''.join(unlisted)}")
    runs = []
    for symbol in listed:
        name, new = names[symbol]
        windows = first.get(symbol, set())
        if new != len(windows):
            raise Refused(f"{path}: run {symbol} drew {new} windows first, the map gives it {len(windows)}")
        runs.append((name if name.startswith("recorded:") else f"recorded:{name}", windows))
    if sum(len(windows) for _, windows in runs) != drawn:
        raise Refused(f"{path}: {drawn} windows drawn, the map has {sum(len(windows) for _, windows in runs)}")
    return runs


def lef_sizes(paths):
    """Width and height of each macro in the LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path, names=None, master=None):
    """Components of a DEF by name: master, origin in um, orientation. Only the names given, or the master's."""
    found = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                if (names is not None and words[1] not in names) or (master is not None and words[2] != master):
                    continue
                for place in ("PLACED", "FIXED"):
                    if place in words:
                        at = words.index(place)
                        found[words[1]] = (words[2], int(words[at + 1]) / units, int(words[at + 2]) / units,
                                           words[at + 3])
    return found


def place_box(box, origin, orientation, size):
    """A box in a macro's frame placed at origin with a DEF orientation, for N, S, FN and FS."""
    x0, y0, x1, y1 = box
    width, height = size
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orientation not in ("N", "S", "FN", "FS"):
        raise Refused(f"orientation {orientation} is not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def stale_windows(grid, level_def, macro_def, cells, lefs):
    """Windows of the level whose drawn content holds a cell of the macro that changed, in every instance."""
    macro, macro_die = die_from_def(macro_def)
    sizes = lef_sizes(lefs)
    changed = def_components(macro_def, names=set(cells))
    missing = sorted(set(cells) - set(changed))
    if missing:
        raise Refused(f"no cell {', '.join(missing)} in {macro_def}")
    boxes = []
    for name, (master, x, y, orientation) in changed.items():
        if master not in sizes:
            raise Refused(f"no size of {master} in the LEF files")
        width, height = sizes[master]
        cell = place_box((0, 0, width, height), (0, 0), orientation, (width, height))
        boxes.append((x + cell[0], y + cell[1], x + cell[2], y + cell[3]))
    instances = def_components(level_def, master=macro)
    if not instances:
        raise Refused(f"no instance of {macro} in {level_def}")
    size = (macro_die[2] - macro_die[0], macro_die[3] - macro_die[1])
    stale = set()
    for instance, (_, x, y, orientation) in instances.items():
        for box in boxes:
            x0, y0, x1, y1 = place_box(box, (x, y), orientation, size)
            for window in grid.all():
                wx0, wy0, wx1, wy1 = grid.box(*window)
                if x0 <= wx1 + HALO_UM and x1 >= wx0 - HALO_UM and y0 <= wy1 + HALO_UM and y1 >= wy0 - HALO_UM:
                    stale.add(window)
    return stale, len(instances)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF, for its die")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--full", action="store_true", help="fail unless the runs together drew every window")
    parser.add_argument("--recorded", help="a run record whose map gives the windows that earlier runs drew first")
    parser.add_argument("--stale-macro-def", help="a macro's final DEF, whose --stale-cells changed after the recorded runs")
    parser.add_argument("--stale-cells", nargs="+", default=[], metavar="CELL")
    parser.add_argument("--lef", nargs="+", default=[], help="the cells' LEF files, for their sizes")
    parser.add_argument("runs", nargs="*", metavar="[NAME=]FOLDER", help="sign-off out folders")
    args = parser.parse_args()

    try:
        design, die = die_from_def(args.def_file)
    except (OSError, Refused) as error:
        print(f"FAIL  {error}")
        return 1
    grid = Grid(die)
    print(f"{design}: die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um, "
          f"{grid.columns} x {grid.rows} = {len(grid)} windows of {grid.pitch[0]:.4f} x {grid.pitch[1]:.4f} um")
    print("Windows are (column, row) from the south-west corner and boxes x0 y0 x1 y1 in um. The last column")
    print(f"counts a clip's shapes that miss its window grown by {HALO_UM} um, that miss the next best, and in all.")

    # Windows of earlier runs whose folders are gone, as their record maps
    # them. Each recorded run holds only the windows that it drew first.
    failed = False
    runs = []
    if args.recorded:
        try:
            runs = recorded_runs(args.recorded, grid)
        except (OSError, Refused) as error:
            print(f"FAIL  {error}")
            return 1
        print()
        print(f"{args.recorded}: {sum(len(windows) for _, windows in runs)} windows drawn by {len(runs)} recorded runs "
              "(a recorded run counts only the windows that it drew first)")

        # A window that holds a cell changed since the recorded runs counts
        # as not drawn by them
        if args.stale_cells:
            try:
                stale, instances = stale_windows(grid, args.def_file, args.stale_macro_def, args.stale_cells, args.lef)
            except (OSError, Refused) as error:
                print(f"FAIL  {error}")
                return 1
            dropped = sum(len(windows & stale) for _, windows in runs)
            runs = [(name, windows - stale) for name, windows in runs]
            print(f"{len(args.stale_cells)} cells of {args.stale_macro_def} changed since the recorded runs, "
                  f"in {instances} instances: {len(stale)} windows hold them, {dropped} of those drawn by a recorded run "
                  "now count as not drawn")
            for window in sorted(stale, key=lambda item: (item[1], item[0])):
                print(f"  stale {fmt_window(grid, window)}")
    recorded = len(runs)
    if not runs and not args.runs:
        print("FAIL  no runs and no record")
        return 1

    # Clips of each run
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for argument in args.runs:
            name, _, folder = argument.rpartition("=")
            name = name or folder
            clips = sorted(clip_folder(folder).glob("window*.gds"), key=window_number)
            if not clips:
                print(f"FAIL  {name}: no window*.gds in {clip_folder(folder)}")
                failed = True
                continue
            counts, status = run_counts(folder)
            futures = [pool.submit(place, clip, design, die) for clip in clips]
            windows = {}
            fits = {}
            for clip, future in zip(clips, futures):
                try:
                    window, misses, others, total = future.result()
                except Refused as error:
                    print(f"FAIL  {name}: {error}")
                    failed = True
                    continue
                if window in windows:
                    print(f"FAIL  {name}: {clip.name} and {windows[window]} both fall on window {window}")
                    failed = True
                windows[window] = clip.name
                fits[window] = f"{misses}/{others}/{total}"
            if counts is None:
                print(f"FAIL  {name}: no window count in the drc notes of report.json ({status})")
                failed = True
            elif counts != (len(clips), len(grid)):
                print(f"FAIL  {name}: report.json counts {counts[0]} of {counts[1]} windows, "
                      f"the folder has {len(clips)} clips and the die {len(grid)} windows")
                failed = True
            runs.append((name, set(windows)))
            print()
            print(f"{name}: {len(windows)} windows drawn; {status}")
            for window in sorted(windows, key=lambda item: (item[1], item[0])):
                print(f"  {windows[window]:<14} {fmt_window(grid, window)}  {fits[window]}")
            print("\n".join(coverage_map(grid, [("x", set(windows))])))

    # Union and gaps
    union = set().union(*(windows for _, windows in runs)) if runs else set()
    missing = [window for window in grid.all() if window not in union]
    symbols = "123456789abcdefghijklmnopqrstuvwxyz"[:len(runs)]
    print()
    print(f"union of {len(runs)} {'run' if len(runs) == 1 else 'runs'}: {len(union)} of {len(grid)} windows drawn")
    earlier = set()
    for symbol, (name, windows) in zip(symbols, runs):
        print(f"  {symbol}  {name}: {len(windows)} drawn, {len(windows - earlier)} not drawn by an earlier run")
        earlier |= windows
    print("map, north at the top (the first run that drew each window, '.' for none):")
    print("\n".join(coverage_map(grid, [(symbol, windows) for symbol, (_, windows) in zip(symbols, runs)])))
    print(f"never drawn: {len(missing)} windows")
    for window in missing:
        print(f"  {fmt_window(grid, window)}")

    if failed:
        print("FAIL  drc windows: a folder could not be read in full, see above")
        return 1
    if args.full and missing:
        print(f"FAIL  drc windows: {len(missing)} of {len(grid)} windows of {design} never drawn")
        return 1
    clips = sum(len(windows) for _, windows in runs[recorded:])
    plural = "run" if len(runs) == 1 else "runs"
    print(f"PASS  drc windows: {clips} clips placed, {len(union)} of {len(grid)} windows of {design} drawn "
          f"by {len(runs)} {plural}, {len(missing)} never drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
