#!/usr/bin/env python3
"""Tables the hot-spot groups of drop maps against the surrounding logic, and the hot bins that a group dominates."""

import argparse
import csv
import re
import sys
from pathlib import Path

GROUPS = ["g_lane[0].u_lane rotator multipliers", "g_lane[1].u_lane rotator multipliers",
          "g_lane[0].u_ssm multipliers", "g_lane[1].u_ssm multipliers", "last clock stages"]
LOGIC = "surrounding logic"
FIGURES = ["VDD worst", "VDD p99", "VSS worst", "VSS p99"]
# Group names in the hot-bin table, after the unit
BIN_GROUPS = ("rotator_multiplier", "ssm_multiplier", "clock_leaf")


def read_map(folder):
    texts = list(Path(folder).glob("*.ir.txt"))
    bins = list(Path(folder).glob("*.hot_bins.tsv"))
    if len(texts) != 1 or len(bins) != 1:
        sys.exit(f"hotspot table: {folder} must hold one .ir.txt and one .hot_bins.tsv of scripts/ir_map.py")
    rows = {}
    for line in texts[0].read_text().splitlines():
        found = re.match(r"^(.+?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", line)
        if found and found.group(1).strip() in GROUPS + [LOGIC]:
            rows[found.group(1).strip()] = [float(found.group(index)) for index in range(3, 7)]
    missing = [name for name in GROUPS + [LOGIC] if name not in rows]
    if missing:
        sys.exit(f"hotspot table: {texts[0]} lacks the groups {', '.join(missing)}")
    dominated = {"VDD": [], "VSS": []}
    with open(bins[0]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            words = row["dominant"].split()
            if len(words) == 2 and words[1] in BIN_GROUPS:
                dominated[row["rail"]].append(f"{row['rank']}:{words[1]}")
    return rows, dominated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("maps", nargs="+", help="LABEL=FOLDER, a folder that scripts/ir_map.py wrote")
    args = parser.parse_args()

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - layout\n     - group\n" + "".join(f"     - {figure}\n" for figure in FIGURES), end="")
    verdicts = []
    for entry in args.maps:
        label, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"hotspot table: {entry} is not LABEL=FOLDER")
        rows, dominated = read_map(folder)
        logic = rows[LOGIC]
        above = []
        for name in GROUPS + [LOGIC]:
            cells = []
            for index, value in enumerate(rows[name]):
                mark = ""
                if name != LOGIC and value > logic[index]:
                    mark = " (above)"
                    above.append(f"{name} {FIGURES[index]}")
                cells.append(f"{value:.2f}{mark}")
            print(f"   * - {label}\n     - {name}\n" + "".join(f"     - {cell}\n" for cell in cells), end="")
        verdicts.append((label, above, dominated))
    print()
    for label, above, dominated in verdicts:
        print(f"{label}: {len(above)} group figures above the surrounding logic"
              + (f" ({'; '.join(above)})" if above else "")
              + f"; hot bins dominated by a group: VDD {len(dominated['VDD'])} {' '.join(dominated['VDD'])},"
              f" VSS {len(dominated['VSS'])} {' '.join(dominated['VSS'])}")


if __name__ == "__main__":
    main()
