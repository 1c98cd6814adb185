#!/usr/bin/env python3
"""Counts the windows that sign-off's sampled DRC runs have checked, alone and together."""
import argparse
import glob
import json
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


# The die is cut into as many windows as 10 um steps fit, each a little under 10 um (339.984 / 34 by
# 244.08 / 25 on this block). Each window's GDS holds every shape that touches the window, so long straps and
# rails run past it. Vias and other small shapes stay close to it, and the middle of their extent gives the window.
def window_of(path, grid):
    layout = db.Layout()
    layout.read(path)
    cell = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            extent = shape.dbbox()
            if extent.width() < 1.0 and extent.height() < 1.0:
                box += extent
    if box.empty():
        raise SystemExit(f"drc windows: {path} holds no small shape to place it by")
    centre = box.center()
    (columns, rows), (width, height) = grid
    return int(centre.x // (width / columns)), int(centre.y // (height / rows))


def die_grid(run):
    path = Path(run) / "layout" / "final.def"
    if not path.exists():
        sys.exit(f"drc windows: {path} not found")
    units, box = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                box = [float(word) for word in words if word.lstrip("-").isdigit()]
                break
    if units is None or box is None:
        sys.exit(f"drc windows: {path} has no UNITS or DIEAREA")
    width = (max(box[0::2]) - min(box[0::2])) / units
    height = (max(box[1::2]) - min(box[1::2])) / units
    return (math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)), (width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of runs that held the drc check")
    parser.add_argument("--map", action="store_true",
                        help="print the die's windows, each marked by the first run that checked it")
    parser.add_argument("--changed", help="list of shapes added by an ECO (net, layer or via, and a box or a "
                        "point in um, one a line); the windows that they touch are counted apart and, with --map, "
                        "drawn as x where no run checked them")
    args = parser.parse_args()

    grid = die_grid(args.runs[0])
    columns, rows = grid[0]
    first_run = {}
    for number, run in enumerate(args.runs):
        paths = sorted(glob.glob(str(Path(run) / "drc" / "window*.gds")))
        report = Path(run) / "report.json"
        if not paths or not report.exists():
            sys.exit(f"drc windows: {run} has no DRC windows or no report")
        drc = json.loads(report.read_text())["checks"].get("drc")
        if drc is None:
            sys.exit(f"drc windows: {run} did not run the drc check")
        windows = {window_of(path, grid) for path in paths}
        if len(windows) != len(paths):
            sys.exit(f"drc windows: {run} has {len(paths)} window files but {len(windows)} distinct windows")
        outside = [window for window in windows if not (0 <= window[0] < columns and 0 <= window[1] < rows)]
        if outside:
            sys.exit(f"drc windows: {run} has windows outside the die's {columns} x {rows}, e.g. {outside[0]}")
        figures = drc["figures"]
        new = windows - first_run.keys()
        print(f"{run}: {drc['status']}, {len(windows)} windows, "
              f"{figures['drc_violations']['value']} violations, {figures['drc_stock_markers']['value']} stock markers, "
              f"{len(new)} windows not in the runs before")
        for window in new:
            first_run[window] = number
    print(f"together: {len(first_run)} of the die's {columns * rows} windows ({100 * len(first_run) / (columns * rows):.1f}%)")

    changed = set()
    if args.changed:
        width, height = grid[1][0] / columns, grid[1][1] / rows
        for number, line in enumerate(Path(args.changed).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) not in (4, 6):
                sys.exit(f"drc windows: {args.changed} line {number} is neither a box nor a point: {line}")
            values = [float(value) for value in fields[2:]]
            x0, y0 = values[0], values[1]
            x1, y1 = (values[2], values[3]) if len(values) == 4 else (x0, y0)
            for column in range(int(x0 // width), min(int(x1 // width), columns - 1) + 1):
                for row in range(int(y0 // height), min(int(y1 // height), rows - 1) + 1):
                    changed.add((column, row))
        if not changed:
            sys.exit(f"drc windows: {args.changed} lists no shape")
        checked = changed & first_run.keys()
        print(f"changed: {len(changed)} windows hold added shapes, {len(checked)} of them checked, "
              f"{len(changed) - len(checked)} unchecked")
        for number in range(len(args.runs)):
            own = {window for window in checked if first_run[window] == number}
            print(f"  run {number} first checked {len(own)} changed windows")
        unchecked = sorted(changed - checked, key=lambda window: (window[1], window[0]))
        print("unchecked changed windows (column, row; x and y from column and row times "
              f"{width:.2f} and {height:.2f} um): " + " ".join(f"{c},{r}" for c, r in unchecked))

    # Runs are marked 0 to 9, then a to z; unchecked windows are dots, or x where they hold added shapes. North is
    # up.
    if args.map:
        symbols = "0123456789abcdefghijklmnopqrstuvwxyz"
        for row in reversed(range(rows)):
            print("".join(symbols[first_run[(column, row)] % len(symbols)] if (column, row) in first_run
                          else "x" if (column, row) in changed else "." for column in range(columns)))


if __name__ == "__main__":
    main()
