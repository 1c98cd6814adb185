#!/usr/bin/env python3
"""Draws a window of an ECO revision's layout: the cells that the ECO added, the places of the cells that it
removed, the old and new places of the cells that it moved, its new via stacks, and the unchanged cells and
macros around them."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture  # noqa: E402
import units  # noqa: E402

UNCHANGED = (200, 200, 200)
ADDED = (214, 39, 40)
REMOVED = (31, 119, 180)
MOVED = (255, 127, 14)
STACK = (0, 0, 0)
MARGIN = 24


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the frozen final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO revision's final DEF")
    parser.add_argument("--window", required=True, type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the window in um")
    parser.add_argument("--stacks", help="a cut stage's list of added shapes, whose two-cut vias are marked")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("png")
    args = parser.parse_args()

    masters = units.read_lef(units.default_lefs())
    start = units.read_def(args.start)["components"]
    layout = units.read_def(args.def_file)
    final = layout["components"]
    x0, y0, x1, y1 = args.window
    scale = (args.width - 2 * MARGIN) / (x1 - x0)
    height = int(round((y1 - y0) * scale)) + 2 * MARGIN
    canvas = picture.Canvas(args.width, height)
    frame = picture.Frame((x0, y0, x1, y1), MARGIN, MARGIN, scale)

    def draw(components, names, colour, outline=False):
        count = 0
        for name in names:
            master_name, x, y, orient = components[name]
            master = masters[master_name]
            if master.is_fill or x > x1 or y > y1:
                continue
            width, depth = (master.height, master.width) if orient in units.ORIENTATIONS_TURNED else \
                (master.width, master.height)
            if x + width < x0 or y + depth < y0:
                continue
            box = (frame.x(max(x, x0)), frame.y(min(y + depth, y1)), frame.x(min(x + width, x1)), frame.y(max(y, y0)))
            if outline:
                canvas.frame(*box, colour)
            else:
                canvas.box(*box, colour)
            count += 1
        return count

    moved = [name for name in final if name in start and start[name][1:3] != final[name][1:3]]
    unchanged = [name for name in final if name in start and name not in moved]
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    draw(final, unchanged, UNCHANGED)
    shown_removed = draw(start, removed, REMOVED, outline=True)
    draw(start, moved, MOVED, outline=True)
    shown_moved = draw(final, moved, MOVED)
    shown_added = draw(final, added, ADDED)
    shown_stacks = 0
    if args.stacks:
        for line in open(args.stacks):
            words = line.split()
            if len(words) == 4 and words[1] == "VIA45_PAIR":
                x, y = float(words[2]), float(words[3])
                if x0 <= x <= x1 and y0 <= y <= y1:
                    canvas.box(frame.x(x) - 2, frame.y(y) - 2, frame.x(x) + 2, frame.y(y) + 2, STACK)
                    shown_stacks += 1
    canvas.frame(frame.x(x0), frame.y(y1), frame.x(x1), frame.y(y0), picture.DIE_EDGE)
    text = f"x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um: added (red) {shown_added}, removed (blue) {shown_removed}"
    if moved or args.stacks:
        text += f", moved (orange, old place outlined) {shown_moved}, two-cut stacks (black) {shown_stacks}"
    canvas.text(MARGIN, 6, text)
    canvas.save(args.png, {"Title": "spinet_fft ECO cells", "Software": "scripts/eco_picture.py",
                           "Source": args.def_file})
    print(f"wrote {args.png}: {shown_added} added, {shown_removed} removed and {shown_moved} moved cells and "
          f"{shown_stacks} two-cut stacks in the window")


if __name__ == "__main__":
    main()
