#!/usr/bin/env python3
"""Draws a window of the M8 and M9 supply straps, with the straps that an ECO added in full colour."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture  # noqa: E402
import units  # noqa: E402

COLOURS = {("VDD", False): (244, 190, 190), ("VSS", False): (190, 205, 240),
           ("VDD", True): (214, 39, 40), ("VSS", True): (31, 90, 200)}
MACRO = (225, 225, 225)
MARGIN = 24
STRIPE = re.compile(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")


def read_straps(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = []
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        for layer, width, x0, y0, x1, y1 in STRIPE.findall(block):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps.append((net, layer, tuple(value / units for value in box)))
    if not straps:
        sys.exit(f"grid picture: no M8 or M9 straps of VDD or VSS in {def_file}")
    return straps, text, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's final DEF")
    parser.add_argument("--added", required=True, help="the metal stage's list of added shapes")
    parser.add_argument("--window", required=True, type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("png")
    args = parser.parse_args()

    straps, text, units_per_um = read_straps(args.def_file)
    added = set()
    for line in open(args.added):
        fields = line.split()
        if len(fields) == 6:
            added.add((fields[0], fields[1], tuple(round(float(value), 3) for value in fields[2:])))
    if not added:
        sys.exit(f"grid picture: {args.added} lists no strap")
    x0, y0, x1, y1 = args.window
    scale = (args.width - 2 * MARGIN) / (x1 - x0)
    canvas = picture.Canvas(args.width, int(round((y1 - y0) * scale)) + 2 * MARGIN + 16)
    frame = picture.Frame((x0, y0, x1, y1), MARGIN, MARGIN + 16, scale)

    # MACROS
    masters = units.read_lef(units.default_lefs())
    for master_name, x, y, orient in re.findall(r"- \S+ (\S+) \+ FIXED \( (\d+) (\d+) \) (\S+) ;", text):
        master = masters.get(master_name)
        if master is None:
            continue
        width, depth = (master.height, master.width) if orient in units.ORIENTATIONS_TURNED else \
            (master.width, master.height)
        left, bottom = int(x) / units_per_um, int(y) / units_per_um
        if bottom < y1 and left < x1 and left + width > x0:
            canvas.box(frame.x(max(left, x0)), frame.y(min(bottom + depth, y1)), frame.x(min(left + width, x1)),
                       frame.y(max(bottom, y0)), MACRO)

    counts = {True: 0, False: 0}
    for layer in ("M8", "M9"):
        for net, strap_layer, box in straps:
            if strap_layer != layer:
                continue
            new = (net, layer, tuple(round(value, 3) for value in box)) in added
            bx0, by0, bx1, by1 = box
            if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1:
                continue
            canvas.box(frame.x(max(bx0, x0)), frame.y(min(by1, y1)), frame.x(min(bx1, x1)), frame.y(max(by0, y0)),
                       COLOURS[(net, new)])
            counts[new] += 1
    if counts[True] != len(added):
        sys.exit(f"grid picture: {len(added)} straps listed as added, {counts[True]} found in the window and DEF")
    canvas.frame(frame.x(x0), frame.y(y1), frame.x(x1), frame.y(y0), picture.DIE_EDGE)
    canvas.text(MARGIN, 6, f"M8 (east-west) and M9 (north-south) straps, x {x0:g} to {x1:g} um, y {y0:g} to "
                f"{y1:g} um: VDD red, VSS blue, added straps in full colour ({counts[True]})")
    canvas.save(args.png, {"Title": "spinet_fft supply straps", "Software": "scripts/grid_picture.py",
                           "Source": args.def_file})
    print(f"wrote {args.png}: {counts[True]} added and {counts[False]} existing straps in the window")


if __name__ == "__main__":
    main()
