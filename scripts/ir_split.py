#!/usr/bin/env python3
"""Splits the static drop at hot supply pins by layer, from a rail's resistor network and the solved pin voltages."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

import numpy as np
import pandas as pd

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# Parts of the path from a pin to its bumps, each the voltage between two layers at the point
PARTS = [("M9 to the bumps", "M9", None), ("M8", "M8", "M9"), ("M7", "M7", "M8"), ("M5 and M6", "M5", "M7"),
         ("rail vias M2 to M5", "M2", "M5"), ("rails M1 and M2", "M1", "M2")]
TOLERANCE_V = 2e-6


def stop(message):
    print(f"ir split: {message}", file=sys.stderr)
    sys.exit(1)


def read_network(path):
    table = pd.read_csv(path, sep=" ", header=None, comment="*", names=["name", "a", "b", "r"], dtype=str,
                        skip_blank_lines=True)
    table = table[table["name"].str.startswith("R", na=False)]
    if table.empty:
        stop(f"{path} holds no resistors")
    ohms = table["r"].str.removeprefix("R=").astype(float).to_numpy()
    codes, names = pd.factorize(pd.concat([table["a"], table["b"]], ignore_index=True))
    count = len(table)
    return codes[:count], codes[count:], ohms, np.asarray(names)


def node_places(names):
    parts = pd.Series(names).str.extract(r"^(ITermNode|BPinNode|Node)_(M\d)_(-?\d+)_(-?\d+)$")
    if parts.isna().any().any():
        stop(f"unparsed node name {names[parts.isna().any(axis=1).to_numpy()][0]}")
    return (parts[0].to_numpy(), parts[1].to_numpy(), parts[2].astype(np.int64).to_numpy(),
            parts[3].astype(np.int64).to_numpy())


def solve(first, second, ohms, fixed, values, iterations, tolerance):
    """Conjugate gradients with a Jacobi preconditioner on the free nodes."""
    conductance = 1.0 / np.maximum(ohms, 1e-6)
    count = len(fixed)
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    free = ~fixed

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(first, conductance * vector[second], count)
        result -= np.bincount(second, conductance * vector[first], count)
        return result

    known = np.where(fixed, values, 0.0)
    right = -apply(known)
    right[fixed] = 0.0
    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    solution = np.zeros(count)
    residual = right.copy()
    step = inverse * residual
    direction = step.copy()
    product = residual @ step
    scale = np.linalg.norm(right) or 1.0
    for iteration in range(iterations):
        image = apply(direction)
        image[fixed] = 0.0
        alpha = product / (direction @ image)
        solution += alpha * direction
        residual -= alpha * image
        if np.abs(residual).max() < tolerance:
            return known + solution, iteration + 1
        step = inverse * residual
        following = residual @ step
        direction = step + (following / product) * direction
        product = following
    stop(f"no convergence after {iterations} iterations (residual current up to {np.abs(residual).max():.2e} A)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("network", help="the rail's resistor network, as written by scripts/ir_network.tcl")
    parser.add_argument("run", help="sign-off output folder whose drop run solved the same layout")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--block", default="signoff/block.toml", help="configuration that holds the feed points")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--pins", nargs="*", default=[], help="instances whose supply pin is split")
    parser.add_argument("--worst", type=int, default=5, help="also split the worst pins, one for each 2 um bin")
    parser.add_argument("--near", nargs="*", default=[], help="points x,y in um to split at the nearest pin")
    parser.add_argument("--iterations", type=int, default=20000)
    parser.add_argument("--out", help="table of the splits")
    args = parser.parse_args()

    first, second, ohms, names = read_network(args.network)
    kind, layer, x_dbu, y_dbu = node_places(names)
    is_pin = kind == "ITermNode"

    # SOLVED PIN VOLTAGES
    pins = pd.read_csv(Path(args.run) / "ir" / f"{args.net}.voltage.csv")
    pins["key"] = ("ITermNode_" + pins["Layer"] + "_" + (pins["X location"] * 1000).round().astype(np.int64).astype(str)
                   + "_" + (pins["Y location"] * 1000).round().astype(np.int64).astype(str))
    index = pd.Series(np.arange(len(names)), index=names)
    known = pins.drop_duplicates("key").set_index("key")["Voltage"]
    missing = ~known.index.isin(index.index)
    if missing.any():
        stop(f"{missing.sum()} solved pins have no node in the network, such as {known.index[missing][0]}")
    fixed = np.zeros(len(names), bool)
    values = np.zeros(len(names))
    fixed[index[known.index].to_numpy()] = True
    values[index[known.index].to_numpy()] = known.to_numpy()

    # FEED POINTS
    # The network holds the feed points as pin nodes on the top strap, one for each point of the configuration.
    config = tomllib.loads(Path(args.block).read_text())
    sources = config["power"]["sources"][args.net]
    source_level = args.supply if args.net == "VDD" else 0.0
    # Every top-strap node under a feed point's square is held at the supply, as the solver holds it.
    fed = kind == "BPinNode"
    if fed.sum() != len(sources):
        stop(f"the network has {fed.sum()} feed nodes and the configuration {len(sources)} feed points")
    for source_layer, x_um, y_um in sources:
        fed |= ((layer == source_layer) & (np.abs(x_dbu - x_um * 1000) <= 800) & (np.abs(y_dbu - y_um * 1000) <= 800))
    fixed |= fed
    values[fed] = source_level
    # The links of 1 mohm between pin and grid nodes are contracted, so the grid node takes the pin's voltage. Left
    # in, they make the system too stiff for the iteration to reach the pin currents.
    link = (ohms <= 1e-3) & ((kind[first] != "Node") | (kind[second] != "Node"))
    owner = np.arange(len(names))
    pin_side = np.where(kind[first[link]] != "Node", first[link], second[link])
    grid_side = np.where(kind[first[link]] != "Node", second[link], first[link])
    owner[pin_side] = grid_side
    for flag in (fixed, fed):
        flag[grid_side[flag[pin_side]]] = True
    total = np.bincount(grid_side, np.where(fixed[pin_side], values[pin_side], 0.0), len(names))
    count = np.bincount(grid_side, fixed[pin_side].astype(float), len(names))
    grid_fixed = count > 0
    values[grid_fixed] = total[grid_fixed] / count[grid_fixed]
    values[fed] = source_level
    kept = ~link
    cache = Path(args.network).with_suffix(".solution.npy")
    if cache.is_file() and cache.stat().st_mtime > Path(args.network).stat().st_mtime:
        voltage, iterations = np.load(cache), 0
    else:
        voltage, iterations = solve(owner[first[kept]], owner[second[kept]], ohms[kept], fixed, values,
                                    args.iterations, 1e-11)
        np.save(cache, voltage)
    voltage = voltage[owner]
    drop = np.abs(source_level - voltage) * 1000

    # CHECK AGAINST THE SOLVER
    # The currents that the solution gives in the straps and vias from M5 up must equal the drop run's own.
    currents = pd.read_csv(Path(args.run) / "ir" / f"{args.net}.current.csv")
    currents.columns = ["layer0", "x0", "y0", "layer1", "x1", "y1", "amps"]
    upper = currents[currents["layer0"].isin(LAYERS[4:]) & (currents["amps"] > 1e-6)]
    def keys(prefix):
        return ("Node_" + upper[f"layer{prefix}"] + "_" + (upper[f"x{prefix}"] * 1000).round().astype(np.int64).astype(str)
                + "_" + (upper[f"y{prefix}"] * 1000).round().astype(np.int64).astype(str))
    edge_index = pd.Series(np.arange(len(ohms)), index=pd.Index(names[first] + " " + names[second]))
    edge_index = edge_index[~edge_index.index.duplicated()]
    wanted = keys(0) + " " + keys(1)
    found = wanted.isin(edge_index.index)
    if found.mean() < 0.9:
        stop(f"only {found.mean():.0%} of the drop run's strap currents match a resistor of the network")
    edges = edge_index[wanted[found]].to_numpy()
    solved = np.abs(voltage[first[edges]] - voltage[second[edges]]) / ohms[edges]
    error = np.abs(solved - upper["amps"].to_numpy()[found.to_numpy()]) / upper["amps"].to_numpy()[found.to_numpy()]
    if np.percentile(error, 99) > 0.02:
        stop(f"solved strap currents differ from the drop run's by {np.percentile(error, 99):.1%} at the 99th percentile")
    print(f"{args.net}: {len(names)} nodes, {len(ohms)} resistors, {fed.sum()} fed nodes, {iterations} iterations; "
          f"{len(edges)} strap and via currents above 1 uA agree with the drop run's within "
          f"{np.percentile(error, 99):.2%} (99th percentile), {error.max():.2%} at most")

    # POINTS TO SPLIT
    pins["drop_mv"] = np.abs(source_level - pins["Voltage"]) * 1000
    logic = pins[~pins["Instance"].str.match(r"^(FILLER|TAP|PHY)")]
    chosen = [logic[logic["Instance"] == name].nlargest(1, "drop_mv") for name in args.pins]
    binned = pins.assign(bx=(pins["X location"] // 2).astype(int), by=(pins["Y location"] // 2).astype(int))
    worst = binned.sort_values("drop_mv", ascending=False).drop_duplicates(["bx", "by"]).head(args.worst)
    chosen += [worst]
    for point in args.near:
        x_um, y_um = (float(value) for value in point.split(","))
        distance = np.hypot(logic["X location"] - x_um, logic["Y location"] - y_um)
        chosen.append(logic.loc[[distance.idxmin()]])
    points = pd.concat(chosen).drop_duplicates(["Instance", "X location", "Y location"])
    if points.empty:
        stop("no pin to split")

    # LAYER VOLTAGES UNDER EACH POINT
    # Each layer's node nearest to the pin stands for that layer at the point: within 3 um up to M5, 15 um for the
    # straps of M6 to M8, which the south pin strip keeps out, and anywhere on M9.
    rows = []
    for _, point in points.iterrows():
        px, py = point["X location"] * 1000, point["Y location"] * 1000
        level = {}
        for name in LAYERS:
            on_layer = np.flatnonzero((layer == name) & ~is_pin)
            distance = np.hypot(x_dbu[on_layer] - px, y_dbu[on_layer] - py)
            nearest = on_layer[np.argmin(distance)]
            reach = {"M6": 15000, "M7": 15000, "M8": 15000, "M9": np.inf}.get(name, 3000)
            if distance.min() > reach:
                stop(f"no {name} node within {reach / 1000:g} um of {point['Instance']}")
            level[name] = drop[nearest]
        row = {"instance": point["Instance"], "x_um": point["X location"], "y_um": point["Y location"],
               "pin_mv": point["drop_mv"]}
        for part, lower, upper in PARTS:
            row[part] = level[lower] - (level[upper] if upper else 0.0)
        row["M1 node to pin"] = point["drop_mv"] - level["M1"]
        rows.append(row)
    table = pd.DataFrame(rows)
    pd.set_option("display.width", 220)
    pd.set_option("display.max_columns", 20)
    print(table.round(3).to_string(index=False))
    if args.out:
        table.round(4).to_csv(args.out, sep="\t", index=False)
        print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
