#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "flow"))
import units  # noqa: E402
from picture import INK, WHITE, Canvas, Frame, macros_of  # noqa: E402

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOT_BINS = 10
ROUNDING = 0.01   # mV, for voltages written to 1 uV
TIE_MV = 0.0015   # one step of the drop file, with room for rounding

# Viridis, sampled at five points
COLOUR_MAP = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
EMPTY = (225, 225, 225)
MACRO_EDGE = (90, 90, 90)


def stop(message):
    sys.exit(f"ir_map: {message}")


# INPUTS
def read_voltages(path):
    if not os.path.isfile(path):
        stop(f"{path} not found")
    names, x, y, volts = [], [], [], []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != VOLTAGE_HEADER:
            stop(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            if len(fields) != 6:
                stop(f"{path}:{number}: {len(fields)} fields")
            names.append(units.unescape(fields[0]))
            x.append(fields[3])
            y.append(fields[4])
            volts.append(fields[5])
    if not names:
        stop(f"{path} holds no pins")
    return names, np.array(x, float), np.array(y, float), np.array(volts, float)


def read_power(path):
    if not os.path.isfile(path):
        stop(f"{path} not found")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            stop(f"{path}: header {header}, expected {POWER_HEADER}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[units.unescape(fields[0])] = float(fields[5])
    return power


class Rail:
    def __init__(self, name, path, supply, table, power, die, bin_size):
        self.name = name
        names, self.x, self.y, volts = read_voltages(path)
        unknown = [instance for instance in names if instance not in table]
        if unknown:
            stop(f"{path}: {len(unknown)} instances are not in the layout's units table, e.g. {unknown[0]}. "
                 "The run and the layout differ.")
        self.drop = 1000.0 * ((supply - volts) if name == "VDD" else volts)
        if self.drop.min() < -ROUNDING:
            worst = int(np.argmin(self.drop))
            stop(f"{path}: {names[worst]} at {volts[worst]} V lies beyond the {name} supply of "
                 f"{supply if name == 'VDD' else 0.0} V")
        self.names = np.array(names, object)
        self.unit = np.array([table[instance][3] for instance in names], object)
        self.group = np.array([table[instance][4] for instance in names], object)
        self.power = np.array([power.get(instance, 0.0) for instance in names])

        self.bin_size = bin_size
        self.columns = math.ceil((die[2] - die[0]) / bin_size)
        self.rows = math.ceil((die[3] - die[1]) / bin_size)
        column = np.clip(((self.x - die[0]) // bin_size).astype(int), 0, self.columns - 1)
        row = np.clip(((self.y - die[1]) // bin_size).astype(int), 0, self.rows - 1)
        self.bin = row * self.columns + column
        order = np.lexsort((self.drop, self.bin))
        last = np.r_[self.bin[order][1:] != self.bin[order][:-1], True]
        self.bin_worst_pin = np.full(self.rows * self.columns, -1)
        self.bin_worst_pin[self.bin[order][last]] = order[last]
        self.grid = np.full(self.rows * self.columns, np.nan)
        self.grid[self.bin[order][last]] = self.drop[order][last]
        self.worst = int(np.argmax(self.drop))

    def label(self, pin):
        unit, group = self.unit[pin], self.group[pin]
        return unit if group == units.NO_GROUP else f"{unit} {group}"

    # The drop file gives pin voltages to 1 uV, so the last places can tie, and a change below that step in an
    # otherwise equal run reordered them. Bins are ranked by drop and then by index, and every bin within one
    # step of the last place joins the list, so that the count does not rest on the order of a sort.
    def hot_bins(self, count, origin):
        drops = np.nan_to_num(self.grid, nan=-1.0)
        ranked = np.lexsort((np.arange(len(drops)), -drops))
        tied = int(np.sum(drops[ranked[count:]] >= drops[ranked[count - 1]] - TIE_MV))
        bins = ranked[:count + tied]
        logic = self.unit != units.FILL_TAP
        rows = []
        for index in bins:
            inside = (self.bin == index) & logic
            shares = {}
            for pin in np.nonzero(inside)[0]:
                shares[self.label(pin)] = shares.get(self.label(pin), 0.0) + self.power[pin]
            total = sum(shares.values())
            dominant = max(sorted(shares), key=shares.get) if shares else None
            x0 = origin[0] + (index % self.columns) * self.bin_size
            y0 = origin[1] + (index // self.columns) * self.bin_size
            rows.append({"bin": int(index), "x0": x0, "y0": y0, "x1": x0 + self.bin_size, "y1": y0 + self.bin_size,
                         "drop": self.grid[index], "pin": self.names[self.bin_worst_pin[index]],
                         "cells": int(inside.sum()), "power": total, "dominant": dominant,
                         "share": shares.get(dominant, 0.0) / total if total > 0 else 0.0})
        return rows


# GROUPS
def report_groups(rail, macros):
    groups = []
    taken = np.zeros(len(rail.drop), bool)
    for unit in sorted(set(rail.unit)):
        for group, suffix in ((units.ROTATOR, "rotator multipliers"), (units.SSM_MULTIPLIER, "multipliers")):
            mask = (rail.unit == unit) & (rail.group == group)
            if mask.any():
                groups.append((f"{unit} {suffix}", mask))
                taken |= mask
    mask = rail.group == units.CLOCK_LEAF
    groups.append(("last clock stages", mask))
    taken |= mask
    for name, wrapper in macros:
        mask = rail.names == name
        groups.append((f"{wrapper} SRAM supply pin", mask))
        taken |= mask
    groups.append(("surrounding logic", ~taken & (rail.unit != units.FILL_TAP)))
    return groups


def statistics(values):
    if len(values) == 0:
        return None, None
    return float(values.max()), float(np.percentile(values, 99))


def nearest_logic(x, y, table):
    best = None
    for name, (_, cell_x, cell_y, unit, group) in table.items():
        if unit == units.FILL_TAP:
            continue
        distance = (cell_x - x) ** 2 + (cell_y - y) ** 2
        if best is None or distance < best[0]:
            best = (distance, name, unit, group)
    return best[1:]


# PICTURE
def colour_of(values, low, high):
    position = np.clip((values - low) / max(high - low, 1e-9), 0, 1) * (len(COLOUR_MAP) - 1)
    index = np.minimum(position.astype(int), len(COLOUR_MAP) - 2)
    fraction = (position - index)[..., None]
    return COLOUR_MAP[index] * (1 - fraction) + COLOUR_MAP[index + 1] * fraction


def draw_rail(rail, die, macros, place, share, width):
    margin = 10
    zoom = max(1, (width - 2 * margin) // rail.columns)
    top = 32
    map_width, map_height = rail.columns * zoom, rail.rows * zoom
    canvas = Canvas(map_width + 2 * margin, top + map_height + 86)

    # heat map
    grid = rail.grid.reshape(rail.rows, rail.columns)[::-1]
    low, high = np.nanmin(grid), np.nanmax(grid)
    heat = colour_of(np.nan_to_num(grid, nan=low), low, high)
    heat[np.isnan(grid)] = EMPTY
    canvas.paste(margin, top, np.repeat(np.repeat(heat, zoom, axis=0), zoom, axis=1))

    # macros and the worst pin
    frame = Frame((die[0], die[1], die[0] + rail.columns * rail.bin_size, die[1] + rail.rows * rail.bin_size),
                  margin, top, zoom / rail.bin_size)
    canvas.frame(frame.x(die[0]), frame.y(die[3]), frame.x(die[2]), frame.y(die[1]), INK, 1.0)
    for _, wrapper, x0, y0, x1, y1, _ in macros:
        canvas.frame(frame.x(x0), frame.y(y1), frame.x(x1), frame.y(y0), MACRO_EDGE, 1.0)
        canvas.text_centred(frame.x((x0 + x1) / 2), frame.y(y1) + 45, wrapper, INK, 2, vertical=True)
    worst_x, worst_y = frame.x(rail.x[rail.worst]), frame.y(rail.y[rail.worst])
    for size, colour in ((7, WHITE), (5, INK)):
        canvas.box(worst_x - size, worst_y - 1, worst_x + size, worst_y + 1, colour)
        canvas.box(worst_x - 1, worst_y - size, worst_x + 1, worst_y + size, colour)

    # title, scale and figures
    title = "VDD drop" if rail.name == "VDD" else "VSS rise"
    canvas.text(margin, 8, f"{title}, static, worst pin per {rail.bin_size:g} um bin", INK, 2)
    bar_top = top + map_height + 10
    bar_width = 300
    ramp = colour_of(np.linspace(low, high, bar_width), low, high)
    canvas.paste(margin, bar_top, np.repeat(ramp[None], 12, axis=0))
    canvas.text(margin, bar_top + 16, f"{low:.2f}", INK, 2)
    high_text = f"{high:.2f} mV"
    canvas.text(margin + bar_width - Canvas.text_size(high_text, 2)[0], bar_top + 16, high_text, INK, 2)
    canvas.box(margin + bar_width + 20, bar_top, margin + bar_width + 32, bar_top + 12, EMPTY)
    canvas.text(margin + bar_width + 38, bar_top + 2, "no pins", INK, 2)
    canvas.text(margin, bar_top + 38, f"worst {rail.drop[rail.worst]:.2f} mV ({share:.2f}% of the supply) at "
                f"({rail.x[rail.worst]:.1f}, {rail.y[rail.worst]:.1f}) um", INK, 2)
    canvas.text(margin, bar_top + 58, place, INK, 2)
    return canvas


# REPORT
def format_mv(value):
    return "-" if value is None else f"{value:.2f}"


def dominant(hot):
    if hot["dominant"] is None:
        return "no logic cells"
    return f"{hot['dominant']} ({100 * hot['share']:.0f}%)"


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of each rail of a sign-off run as a heat "
                                     "map and reports it by unit, by group and by hot bin.")
    parser.add_argument("run", nargs="?", default="build/signoff/spinet_fft", help="sign-off output folder")
    parser.add_argument("--def", dest="def_file", help="layout of the run (default: layout/final.def of the run)")
    parser.add_argument("--netlist", help="netlist of the layout (default: layout/final.v of the run)")
    parser.add_argument("--units", help="table of scripts/units.py for the same layout, in place of the netlist")
    parser.add_argument("--lef", action="append", help="LEF files (default: those of flow/config.tcl)")
    parser.add_argument("--power", help="power per instance (default: power/instances.tsv of the run)")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD, V")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size, um")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--out", default="build/pictures")
    args = parser.parse_args()

    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    if not os.path.isfile(def_file):
        stop(f"{def_file} not found")
    masters = units.read_lef(args.lef or units.default_lefs())
    layout = units.read_def(def_file)
    die = layout["die"]
    run_name = os.path.basename(os.path.normpath(args.run))
    os.makedirs(args.out, exist_ok=True)
    if args.units:
        units_file = args.units
        table = units.read_units(units_file)
    else:
        netlist = args.netlist or os.path.join(args.run, "layout", "final.v")
        if not os.path.isfile(netlist):
            stop(f"{netlist} not found")
        rows, summary = units.attribute(layout, units.read_netlist(netlist), masters)
        print(units.unattributed_note(summary))
        units_file = os.path.join(args.out, f"{run_name}.units.tsv")
        units.write_units(units_file, rows)
        table = units.table_of(rows)
    missing = len(layout["components"].keys() - table.keys())
    if missing or len(table) != len(layout["components"]):
        stop(f"{units_file} does not match {def_file} ({missing} cells of the layout missing)")
    power_file = args.power or os.path.join(args.run, "power", "instances.tsv")
    power = read_power(power_file)
    macros = macros_of(layout, masters)

    rails = {}
    for name in RAILS:
        rails[name] = Rail(name, os.path.join(args.run, "ir", f"{name}.voltage.csv"), args.supply, table, power,
                           die, args.bin)

    lines = [f"Static IR drop of {args.run} on {def_file}, supply {args.supply:g} V",
             f"Units from {units_file}; power from {power_file}",
             "Drop is the supply less the pin voltage on VDD and the pin voltage on VSS, in mV. The power figures",
             "are those of the power file alone. The drop run adds the limits' allowance to each SRAM on top.", ""]

    # worst pins
    lines += ["WORST PIN", f"{'rail':5} {'mV':>6} {'% of supply':>11} {'x um':>8} {'y um':>8}  "
              "instance (unit, group); nearest logic cell when the pin is a filler or a tap"]
    places = {}
    for name, rail in rails.items():
        pin = rail.worst
        instance = rail.names[pin]
        place = f"{instance} ({rail.unit[pin]}, {rail.group[pin]})"
        places[name] = f"in {rail.label(pin)}"
        if rail.unit[pin] == units.FILL_TAP:
            cell, unit, group = nearest_logic(rail.x[pin], rail.y[pin], table)
            place += f"; nearest {cell} ({unit}, {group})"
            places[name] = "nearest logic cell: " + (unit if group == units.NO_GROUP else f"{unit} {group}")
        lines.append(f"{name:5} {rail.drop[pin]:6.2f} {100 * rail.drop[pin] / (1000 * args.supply):10.2f}% "
                     f"{rail.x[pin]:8.2f} {rail.y[pin]:8.2f}  {place}")
    lines.append("")

    # groups
    macro_names = {name: wrapper for name, wrapper, *_ in macros}
    header = f"{'group':40} {'pins':>6}" + "".join(f" {rail + ' worst':>10} {rail + ' p99':>8}" for rail in RAILS)
    lines += ["GROUPS (mV)", header]
    group_masks = {name: report_groups(rail, macro_names.items()) for name, rail in rails.items()}
    for index, (label, mask) in enumerate(group_masks["VDD"]):
        row = f"{label:40} {int(mask.sum()):6}"
        for name in RAILS:
            worst, p99 = statistics(rails[name].drop[group_masks[name][index][1]])
            row += f" {format_mv(worst):>10} {format_mv(p99):>8}"
        lines.append(row)
    lines.append("")

    # units
    lines += ["UNITS (mV)", f"{'unit':40} {'pins':>6} {'mW':>8}" +
              "".join(f" {rail + ' worst':>10} {rail + ' p99':>8}" for rail in RAILS)]
    vdd = rails["VDD"]
    for unit in sorted(set(vdd.unit) - {units.FILL_TAP}):
        mask = vdd.unit == unit
        row = f"{unit:40} {int(mask.sum()):6} {1000 * vdd.power[mask].sum():8.3f}"
        for name in RAILS:
            worst, p99 = statistics(rails[name].drop[rails[name].unit == unit])
            row += f" {format_mv(worst):>10} {format_mv(p99):>8}"
        lines.append(row)
    lines.append("")

    # hot bins
    hot_rows = []
    for name, rail in rails.items():
        lines += [f"HOT BINS, {name} ({rail.bin_size:g} um, worst pin per bin; dominant unit and group by the power "
                  "of the logic cells in the bin)",
                  f"{'rank':>4} {'x um':>15} {'y um':>15} {'mV':>6} {'cells':>5} {'uW':>7}  dominant (share); "
                  "worst pin"]
        for rank, hot in enumerate(rail.hot_bins(HOT_BINS, die[:2]), 1):
            lines.append(f"{rank:4} {hot['x0']:7.1f}-{hot['x1']:<7.1f} {hot['y0']:7.1f}-{hot['y1']:<7.1f} "
                         f"{hot['drop']:6.2f} {hot['cells']:5} {1e6 * hot['power']:7.1f}  "
                         f"{dominant(hot)}; {hot['pin']}")
            hot_rows.append((name, rank, hot))
        lines.append("")

    report = os.path.join(args.out, f"{run_name}.ir.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    hot_path = os.path.join(args.out, f"{run_name}.hot_bins.tsv")
    with open(hot_path, "w") as handle:
        handle.write("rail\trank\tx0\ty0\tx1\ty1\tdrop_mv\tcells\tpower_w\tdominant\tshare\tworst_pin\n")
        for name, rank, hot in hot_rows:
            handle.write(f"{name}\t{rank}\t{hot['x0']:.3f}\t{hot['y0']:.3f}\t{hot['x1']:.3f}\t{hot['y1']:.3f}\t"
                         f"{hot['drop']:.3f}\t{hot['cells']}\t{hot['power']:.4g}\t{hot['dominant'] or '-'}\t"
                         f"{hot['share']:.3f}\t{hot['pin']}\n")
    print("\n".join(lines))
    for name, rail in rails.items():
        path = os.path.join(args.out, f"{run_name}.{name}.png")
        share = 100 * rail.drop[rail.worst] / (1000 * args.supply)
        draw_rail(rail, die, macros, places[name], share, args.width).save(path, {
            "Title": f"{name} static drop", "Software": "scripts/ir_map.py", "Source": args.run,
            "Comment": f"layout {def_file}"})
        print(f"wrote {path}")
    print(f"wrote {report}")
    print(f"wrote {hot_path}")


if __name__ == "__main__":
    main()
