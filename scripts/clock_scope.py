#!/usr/bin/env python3
"""Lists the last clock stages above the surrounding logic's 99th percentile of drop, and estimates each means."""

import argparse
import csv
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "flow"))
import ir_map  # noqa: E402
import units  # noqa: E402

OUTPUTS = ("Y", "GCLK")
REGION_UM = 2.5
LOCAL_UM = 5.0
STEP_UM = 0.5
CLONE_APART_UM = 3.0
BIN_GROUPS = (units.ROTATOR, units.SSM_MULTIPLIER, units.CLOCK_LEAF)


def stop(message):
    sys.exit(f"clock scope: {message}")


def read_splits(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = row
    if not rows:
        stop(f"{path} holds no split")
    return rows


class Field:
    """Median drop of the logic pins around a point, which stands for the regional drop there."""

    def __init__(self, rail, logic):
        self.x = rail.x[logic]
        self.y = rail.y[logic]
        self.drop = rail.drop[logic]

    def at(self, x, y, radius):
        near = np.hypot(self.x - x, self.y - y) <= radius
        return float(np.median(self.drop[near])) if near.any() else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder with power and ir")
    parser.add_argument("--units", required=True, help="units table of scripts/ir_map.py for the run's layout")
    parser.add_argument("--netlist", help="netlist of the layout (default: layout/final.v of the run)")
    parser.add_argument("--split", action="append", default=[],
                        help="RAIL=FILE, a table of scripts/ir_split.py whose pins are the listed cells")
    parser.add_argument("--count", type=int, default=0,
                        help="cells the 99th percentile may leave above (default: from the group's size)")
    parser.add_argument("--floor", type=float, default=0.0,
                        help="lowest centre in um that a last stage may take (the clock tree's band below the "
                             "lowest M8 pair)")
    parser.add_argument("--slack", help="table of scripts/clock_slack.tcl for the listed stages")
    parser.add_argument("--worst", nargs=2, type=float, metavar=("SETUP", "HOLD"),
                        help="the layout's worst setup and hold slack, ps")
    parser.add_argument("--setup-margin", type=float, default=20.0,
                        help="a stage whose registers carry a path within this of the worst setup slack keeps its "
                             "place and sinks, ps")
    parser.add_argument("--hold-margin", type=float, default=2.0, help="the same for hold, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def_file = os.path.join(args.run, "layout", "final.def")
    if not os.path.isfile(def_file):
        stop(f"{def_file} not found")
    layout = units.read_def(def_file)
    die = layout["die"]
    table = units.read_units(args.units)
    power = ir_map.read_power(os.path.join(args.run, "power", "instances.tsv"))
    netlist = units.read_netlist(args.netlist or os.path.join(args.run, "layout", "final.v"))
    splits = {}
    for entry in args.split:
        rail_name, _, path = entry.partition("=")
        if rail_name not in ir_map.RAILS or not path:
            stop(f"{entry} is not RAIL=FILE")
        splits[rail_name] = read_splits(path)

    # LOADS OF EACH STAGE
    loads = {}
    for name, (_, connections) in netlist.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    os.makedirs(args.out, exist_ok=True)
    rows = []
    summary = []
    moves = {}
    clones = {}
    for rail_name in ir_map.RAILS:
        rail = ir_map.Rail(rail_name, os.path.join(args.run, "ir", f"{rail_name}.voltage.csv"), 0.7, table, power,
                           die, 2.0)
        groups = dict(ir_map.report_groups(rail, []))
        logic = groups["surrounding logic"]
        stages = groups["last clock stages"]
        logic_p99 = float(np.percentile(rail.drop[logic], 99))
        stage_p99 = float(np.percentile(rail.drop[stages], 99))
        field = Field(rail, logic)
        hot = rail.hot_bins(ir_map.HOT_BINS, die[:2])
        hot_boxes = [(bin_["x0"], bin_["y0"], bin_["x1"], bin_["y1"]) for bin_ in hot]

        # WORST PIN OF EACH STAGE
        worst = {}
        for pin in np.flatnonzero(stages):
            name = rail.names[pin]
            if name not in worst or rail.drop[pin] > rail.drop[worst[name]]:
                worst[name] = pin
        allowed = args.count or int(np.floor(0.01 * (len(worst) - 1)))
        listed = sorted((pin for pin in worst.values() if rail.drop[pin] > logic_p99),
                        key=lambda pin: -rail.drop[pin])

        estimates = {"vias": [], "move": [], "both": [], "clones": []}
        for pin in listed:
            name = rail.names[pin]
            x, y, drop = rail.x[pin], rail.y[pin], rail.drop[pin]
            around = field.at(x, y, LOCAL_UM)
            regional = field.at(x, y, REGION_UM)
            regional = drop if regional is None else regional
            own = drop - regional
            master, connections = netlist.get(name, (None, {}))
            output = next((connections[pin_name] for pin_name in OUTPUTS if pin_name in connections), None)
            sinks = [(load, pin_name) for load, pin_name in loads.get(output, []) if load != name and load in table]
            if not sinks:
                stop(f"{name} drives no placed cell")
            sink_x = [table[load][1] for load, _ in sinks]
            sink_y = [table[load][2] for load, _ in sinks]
            box = (max(min(sink_x + [x]), die[0]), max(min(sink_y + [y]), die[1], args.floor),
                   min(max(sink_x + [x]), die[2]), min(max(sink_y + [y]), die[3]))

            # PLACES IN THE CLUSTER'S BOX
            # Each candidate lies outside the rail's hot bins, and is judged by the logic's drop around it.
            places = []
            for candidate_x in np.arange(box[0], box[2] + 1e-9, STEP_UM):
                for candidate_y in np.arange(box[1], box[3] + 1e-9, STEP_UM):
                    if any(b[0] <= candidate_x < b[2] and b[1] <= candidate_y < b[3] for b in hot_boxes):
                        continue
                    value = field.at(candidate_x, candidate_y, REGION_UM)
                    if value is not None:
                        places.append((value, float(candidate_x), float(candidate_y)))
            places.sort()
            best = places[0] if places and places[0][0] < regional else (regional, float(x), float(y))
            apart = [place for place in places if math.hypot(place[1] - best[1], place[2] - best[2]) >= CLONE_APART_UM]

            split = splits.get(rail_name, {}).get(name)
            stack = float(split["rail vias M2 to M5"]) if split else 0.0
            via_saving = 0.5 * stack
            after_both = best[0] + own - via_saving
            estimates["vias"].append(drop - via_saving)
            estimates["move"].append(best[0] + own)
            estimates["both"].append(after_both)
            if after_both > logic_p99 and apart:
                twin = apart[0]
                after_clone = max(best[0], twin[0]) + 0.5 * (own - via_saving)
                estimates["clones"].append(after_clone)
                near_twin = [f"{load}/{pin_name}" for load, pin_name in sinks
                             if math.hypot(table[load][1] - twin[1], table[load][2] - twin[2])
                             < math.hypot(table[load][1] - best[1], table[load][2] - best[2])]
                if 0 < len(near_twin) < len(sinks) and name not in clones:
                    clones[name] = (f"{name}_clone", twin[1], twin[2], near_twin)
            else:
                estimates["clones"].append(after_both)
            if name not in moves and math.hypot(best[1] - x, best[2] - y) >= STEP_UM:
                moves[name] = (best[1], best[2])
            rows.append({"rail": rail_name, "instance": name, "master": master, "x": x, "y": y, "drop_mv": drop,
                         "excess_mv": drop - logic_p99, "local_mv": drop - around if around is not None else None,
                         "own_mv": own, "power_uw": 1e6 * power.get(name, 0.0), "sinks": len(sinks),
                         "box": "%.2f %.2f %.2f %.2f" % box, "stack_mv": stack if split else None,
                         "target_x": best[1], "target_y": best[2], "target_regional_mv": best[0],
                         "after_vias_mv": drop - via_saving, "after_move_mv": best[0] + own,
                         "after_both_mv": after_both, "after_clones_mv": estimates["clones"][-1]})

        # LOCAL FIGURE
        # Each stage's drop against the median of the logic pins within 5 um, which sets a local hot spot apart
        # from the regional drop of the lanes.
        local = []
        for name, pin in worst.items():
            around = field.at(rail.x[pin], rail.y[pin], LOCAL_UM)
            if around is not None:
                local.append(rail.drop[pin] - around)
        local = np.array(local)

        # 99TH PERCENTILE AFTER EACH MEANS
        unlisted = [rail.drop[pin] for name, pin in worst.items() if rail.drop[pin] <= logic_p99]
        lines = [f"{rail_name}: surrounding logic p99 {logic_p99:.2f} mV, last clock stages p99 {stage_p99:.2f} mV "
                 f"over {len(worst)} cells ({allowed} may stay above), {len(listed)} above the logic's p99"]
        lines.append(f"{rail_name}: local figure of the {len(local)} stages, median {np.median(local):+.2f} mV, "
                     f"p99 {np.percentile(local, 99):+.2f} mV, worst {local.max():+.2f} mV")
        if not splits.get(rail_name):
            lines.append(f"{rail_name}: no split table, so second cuts are taken to save nothing")
        for means, values in estimates.items():
            after = float(np.percentile(np.array(unlisted + values), 99)) if values else stage_p99
            above = sum(value > logic_p99 for value in values)
            lines.append(f"{rail_name}: {means:6} p99 {after:.2f} mV, gap {after - logic_p99:+.2f} mV, "
                         f"{above} cells still above")
        bins = [f"{rank}:{bin_['dominant']}" for rank, bin_ in enumerate(hot, 1)
                if bin_["dominant"] and bin_["dominant"].split()[-1] in BIN_GROUPS]
        lines.append(f"{rail_name}: hot bins led by a group: {len(bins)} {' '.join(bins)}")
        summary += lines

    # STAGES ON CRITICAL PATHS
    # A move or a clone shifts the stage's arrival by a few ps, which a register near the worst slack can't take,
    # so such a stage gets second cuts alone.
    held = {}
    if args.slack:
        if not args.worst:
            stop("--slack needs --worst")
        with open(args.slack) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                setup, hold = float(row["setup_ps"]), float(row["hold_ps"])
                if setup < args.worst[0] + args.setup_margin or hold < args.worst[1] + args.hold_margin:
                    held[row["instance"]] = (setup, hold)
        missing = [name for name in moves if name not in held and not any(
            row["instance"] == name for row in csv.DictReader(open(args.slack), delimiter="\t"))]
        if missing:
            stop(f"{args.slack} lacks {len(missing)} listed stages, e.g. {missing[0]}")
    for name, (setup, hold) in sorted(held.items()):
        moves.pop(name, None)
        clones.pop(name, None)
        summary.append(f"{name}: setup {setup:.1f} ps and hold {hold:.1f} ps on its registers, so it keeps its place "
                       "and sinks")

    # LISTS FOR THE LAYOUT
    with open(os.path.join(args.out, "cells.list.tsv"), "w") as handle:
        handle.write("instance\trail\n")
        handle.writelines(f"{row['instance']}\t{row['rail']}\n" for row in rows)
    # With moves and clones the cuts go in after them, so the clones take the cuts of their stage's rail too.
    with open(os.path.join(args.out, "cuts_both.tsv"), "w") as handle:
        handle.write("instance\trail\n")
        handle.writelines(f"{row['instance']}\t{row['rail']}\n" for row in rows)
        handle.writelines(f"{clones[row['instance']][0]}\t{row['rail']}\n" for row in rows if row['instance'] in clones)
    with open(os.path.join(args.out, "moves.tsv"), "w") as handle:
        handle.write("instance\tx\ty\n")
        handle.writelines(f"{name}\t{x:.3f}\t{y:.3f}\n" for name, (x, y) in sorted(moves.items()))
    with open(os.path.join(args.out, "clones.tsv"), "w") as handle:
        handle.write("instance\tclone\tx\ty\tsinks\n")
        handle.writelines(f"{name}\t{clone}\t{x:.3f}\t{y:.3f}\t{' '.join(sinks)}\n"
                          for name, (clone, x, y, sinks) in sorted(clones.items()))

    fields = ["rail", "instance", "master", "x", "y", "drop_mv", "excess_mv", "local_mv", "own_mv", "power_uw",
              "sinks", "box", "stack_mv", "target_x", "target_y", "target_regional_mv", "after_vias_mv",
              "after_move_mv", "after_both_mv", "after_clones_mv"]
    with open(os.path.join(args.out, "cells.tsv"), "w") as handle:
        handle.write("\t".join(fields) + "\n")
        for row in rows:
            handle.write("\t".join("-" if row[field] is None else
                                   (f"{row[field]:.3f}" if isinstance(row[field], float) else str(row[field]))
                                   for field in fields) + "\n")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
