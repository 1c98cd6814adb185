#!/usr/bin/env python3
"""Counts the signal nets whose routed wires cross given boxes of given layers in a DEF."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(.*)")


def parse_box(text):
    layers, coordinates = text.split(":")
    x0, y0, x1, y1 = (float(value) for value in coordinates.split(","))
    return layers.split("+"), (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--box", action="append", required=True,
                        help="LAYERS:x0,y0,x1,y1 in um, layers joined by +, for example M3+M4:20,2,45,20")
    args = parser.parse_args()
    boxes = [parse_box(text) for text in args.box]

    units = None
    in_nets = False
    name = None
    hits = set()
    nets = 0
    with open(args.def_file) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
                continue
            if stripped.startswith("NETS ") and not stripped.startswith("NETS END"):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                nets += 1
                continue
            found = SEGMENT.search(stripped)
            if not found or name in hits:
                continue
            layer, rest = found.group(1), found.group(2)
            points = []
            for x_text, y_text in POINT.findall(rest):
                x = points[-1][0] if x_text == "*" else int(x_text) / units
                y = points[-1][1] if y_text == "*" else int(y_text) / units
                points.append((x, y))
            if not points:
                continue
            low_x = min(point[0] for point in points)
            high_x = max(point[0] for point in points)
            low_y = min(point[1] for point in points)
            high_y = max(point[1] for point in points)
            for layers, (x0, y0, x1, y1) in boxes:
                if layer in layers and low_x <= x1 and high_x >= x0 and low_y <= y1 and high_y >= y0:
                    hits.add(name)
                    break
    if units is None or nets == 0:
        sys.exit(f"grid nets estimate: no units or no nets in {args.def_file}")
    print(f"{args.def_file}: {len(hits)} of {nets} signal nets cross the boxes")


if __name__ == "__main__":
    main()
