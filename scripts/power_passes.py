#!/usr/bin/env python3
"""Runs sign-off's power check on the virus and the workload, one window for each pass of a convolution, and
tables each pass's power with the SRAMs counted as sign-off counts them and as the specification does."""
import argparse
import csv
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Each pass opens at the FIGURE that the bench prints at its start and closes at the next one.
PASSES = [
    ("grid load", "pass_load_ns", "pass_x_ns"),
    ("x", "pass_x_ns", "pass_y_ns"),
    ("y", "pass_y_ns", "pass_z_ns"),
    ("z", "pass_z_ns", "pass_fused_ns"),
    ("fused", "pass_fused_ns", "pass_inv_z_ns"),
    ("inverse z", "pass_inv_z_ns", "pass_inv_y_ns"),
    ("inverse y", "pass_inv_y_ns", "pass_inv_x_ns"),
    ("inverse x", "pass_inv_x_ns", "pass_unload_ns"),
    ("grid unload", "pass_unload_ns", "pass_end_ns"),
    ("whole convolution", "pass_load_ns", "pass_end_ns"),
]
WHOLE = "whole convolution"
RUNS = {"virus": "test=virus", "workload": "test=workload"}

SRAM_CELL = "fakeram7_2048x39"
SRAMS = 10
SPEC_ACCESSED_MW = 3.0
SPEC_IDLE_MW = 0.2
# The window edges come from the grid ports and the specified pass lengths, so the next pass's first read can
# fall a cycle inside a window. An SRAM counts as accessed only when its chip select is high for 1% of the window.
ACCESS_DUTY = 0.01
ACCESS_RULE = (f"an SRAM counts as accessed in a pass when its chip select ce_in is high for at least "
               f"{100 * ACCESS_DUTY:g}% of the window (its static probability in the window's activity)")
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "spinet_fft.limits.toml"
CONFIG = "signoff/spinet_fft.toml"
ADDER = re.compile(rf"^\s*macro_mw\.{SRAM_CELL}\s*=\s*([0-9.eE+-]+)", re.MULTILINE)

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$')
# Sign-off's power_mw is the instances' total plus the adder on each SRAM, to within rounding.
AGREEMENT_MW = 0.005

PASS_COLUMNS = ["run", "pass", "length_us", "cells_mw", "sram_liberty_mw", "adder_mw", "sram_signoff_mw",
                "signoff_mw", "limits_adder_mw", "sram_limits_mw", "signoff_limits_mw", "sram_spec_mw", "spec_mw",
                "srams_accessed", "accessed", "ir_drop_pct"]
ACCESS_COLUMNS = ["run", "pass", "sram", "instance", "ce_duty", "ce_toggles_per_s", "ce_toggles", "liberty_mw",
                  "accessed"]


class WindowError(Exception):
    pass


def tag_of(run, window):
    _, start, end = window
    return f"{run}_{start[5:-3]}_{end[5:-3]}"


def limits_adder(path):
    if not path.is_file():
        return None
    found = ADDER.search(path.read_text())
    return float(found.group(1)) if found else None


# RUNS
def launch(out, run, window, checks, layout, cores, grade, revision):
    name, start, end = window
    tag = tag_of(run, window)
    config = out / f"{tag}.toml"
    subprocess.run([sys.executable, "scripts/workload_config.py", "--config", revision, "--grade", grade, "--run",
                    RUNS[run], "--from-figure", start, "--to-figure", end] + (["--layout", layout] if layout else [])
                   + [str(config)], check=True)
    with open(out / f"{tag}.log", "w") as log:
        cores_flag = ["-j", str(cores)] if cores else []
        status = subprocess.run(["signoff", "run", str(config), "--only", checks, "--out", str(out / tag)] + cores_flag,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    return f"{run} {name}: sign-off exited {status}" if status else None


# INPUTS
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise WindowError(f"{path} not found")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise WindowError(f"{path}: {error}") from None
    power = data.get("checks", {}).get("power", {})
    figures = power.get("figures", {})
    if power.get("status") != "pass":
        raise WindowError(f"{path}: power check {power.get('status', 'missing')}")
    missing = [key for key in ("power_mw", "macro_power_mw", "workload_ns") if key not in figures]
    if missing:
        raise WindowError(f"{path}: no {', '.join(missing)} in the power check's figures")
    report = {key: figures[key]["value"] for key in ("power_mw", "macro_power_mw", "workload_ns")}
    ir = data["checks"].get("ir", {}).get("figures", {})
    report["ir_drop_pct"] = ir.get("ir_drop_pct", {}).get("value")
    return report


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise WindowError(f"{path} not found")
    total_mw = 0.0
    srams = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != INSTANCE_HEADER:
            raise WindowError(f"{path}: header {header}, expected {INSTANCE_HEADER}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(INSTANCE_HEADER):
                    raise ValueError
                power_mw = float(row[5]) * 1000
            except ValueError:
                raise WindowError(f"{path}:{number}: cannot read {row}") from None
            total_mw += power_mw
            if row[1] == SRAM_CELL:
                srams[row[0]] = power_mw
    if len(srams) != SRAMS:
        raise WindowError(f"{path} holds {len(srams)} {SRAM_CELL} instances, expected {SRAMS}: "
                          f"{' '.join(sorted(srams)) or 'none'}")
    return total_mw, srams


def read_chip_selects(folder, instances):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        raise WindowError(f"{path} not found")
    wanted = {instance.replace("\\", "").replace("/", ".") + ".ce_in": instance for instance in instances}
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "ce_in)" not in line:
                continue
            key = line.split("(", 1)[-1].split(")", 1)[0]
            if key not in wanted:
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                raise WindowError(f"{path}:{number}: cannot read {line.strip()}") from None
            if rate < 0 or not 0 <= duty <= 1:
                raise WindowError(f"{path}:{number}: toggle rate or static probability out of range")
            if wanted[key] in found:
                raise WindowError(f"{path}:{number}: {key} given twice")
            found[wanted[key]] = (rate, duty)
    missing = [key for key, instance in wanted.items() if instance not in found]
    if missing:
        raise WindowError(f"{path} has no activity for {' '.join(sorted(missing))}")
    return found


def short_name(instance):
    return instance[:-len("/u_macro")] if instance.endswith("/u_macro") else instance


# COUNTS
def count_window(out, run, window, adder, new_adder):
    folder = out / tag_of(run, window)
    report = read_report(folder)
    total_mw, srams = read_instances(folder)
    selects = read_chip_selects(folder, srams)

    liberty_mw = sum(srams.values())
    signoff_mw = total_mw + SRAMS * adder
    if abs(signoff_mw - report["power_mw"]) > AGREEMENT_MW:
        raise WindowError(f"{folder}: sign-off gave {report['power_mw']:.3f} mW, but the instances with "
                          f"{adder} mW on each SRAM give {signoff_mw:.3f} mW; the run used another adder "
                          f"(--macro-mw)")
    if abs(liberty_mw + SRAMS * adder - report["macro_power_mw"]) > AGREEMENT_MW:
        raise WindowError(f"{folder}: sign-off's SRAM power {report['macro_power_mw']:.3f} mW is not the "
                          f"instances' {liberty_mw:.3f} mW plus {SRAMS} times {adder} mW")

    length_ns = report["workload_ns"]
    accesses = []
    for instance in sorted(srams):
        rate, duty = selects[instance]
        accessed = duty >= ACCESS_DUTY
        accesses.append({"run": run, "pass": window[0], "sram": short_name(instance), "instance": instance,
                         "ce_duty": f"{duty:.6g}", "ce_toggles_per_s": f"{rate:.6g}",
                         "ce_toggles": f"{rate * length_ns * 1e-9:.1f}", "liberty_mw": f"{srams[instance]:.3f}",
                         "accessed": "yes" if accessed else "no"})
    accessed = [entry["sram"] for entry in accesses if entry["accessed"] == "yes"]

    cells_mw = total_mw - liberty_mw
    sram_spec_mw = len(accessed) * SPEC_ACCESSED_MW + (SRAMS - len(accessed)) * SPEC_IDLE_MW
    row = {"run": run, "pass": window[0], "length_us": length_ns / 1000, "cells_mw": cells_mw,
           "sram_liberty_mw": liberty_mw, "adder_mw": adder, "sram_signoff_mw": liberty_mw + SRAMS * adder,
           "signoff_mw": signoff_mw, "limits_adder_mw": new_adder,
           "sram_limits_mw": liberty_mw + SRAMS * new_adder,
           "signoff_limits_mw": cells_mw + liberty_mw + SRAMS * new_adder,
           "sram_spec_mw": sram_spec_mw, "spec_mw": cells_mw + sram_spec_mw,
           "srams_accessed": len(accessed), "accessed": " ".join(accessed) or "none",
           "ir_drop_pct": report["ir_drop_pct"]}
    return row, accesses


# TABLES
def cell(value):
    if value is None:
        return "n/a"
    if isinstance(value, float):
        return f"{value:.2f}"
    return str(value)


def write_tsv(path, columns, rows):
    lines = ["\t".join(columns)] + ["\t".join(cell(row.get(column)) for column in columns) for row in rows]
    path.write_text("\n".join(lines) + "\n")
    return lines


def highest(rows, column):
    ranked = sorted((row for row in rows if row["run"] == "virus" and row["pass"] != WHOLE),
                    key=lambda row: row[column], reverse=True)
    first, second = ranked[0], ranked[1]
    return (f"{first['pass']} at {first[column]:.2f} mW, then {second['pass']} at {second[column]:.2f} mW "
            f"({first[column] - second[column]:+.2f} mW)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=CONFIG, help="the revision's sign-off configuration")
    parser.add_argument("--out", help="default build/signoff/passes, or passes_STEM_GRADE for another configuration")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--cores", type=int, help="cores for each run (default sign-off's)")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="limits file that holds the SRAM adder")
    parser.add_argument("--macro-mw", type=float,
                        help="power that the runs added to each SRAM (default the limits' figure)")
    parser.add_argument("--tabulate", action="store_true", help="table the existing runs under --out, run none")
    parser.add_argument("--ir", action="store_true", help="run the IR check in each window too")
    parser.add_argument("--grade", default="1000", help="speed grade in MHz (default 1000)")
    parser.add_argument("--layout", help="folder that holds a copy of the grade's final layout, read in its place")
    parser.add_argument("--only-pass", action="append", help="pass names to run or table (default all)")
    args = parser.parse_args()

    new_adder = limits_adder(args.limits)
    adder = args.macro_mw if args.macro_mw is not None else new_adder
    if adder is None:
        sys.exit(f"power passes: no macro_mw.{SRAM_CELL} in {args.limits} and no --macro-mw")
    if new_adder is None:
        print(f"note: {args.limits} gives no adder, so the limits' count repeats the runs' {adder} mW")
        new_adder = adder

    if args.out is None:
        stem = Path(args.config).stem
        args.out = "build/signoff/passes" if args.config == CONFIG else f"build/signoff/passes_{stem}_{args.grade}"
    out = Path(args.out)
    windows = [window for window in PASSES if not args.only_pass or window[0] in args.only_pass]
    unknown = set(args.only_pass or []) - {window[0] for window in PASSES}
    if unknown:
        sys.exit(f"power passes: no pass named {', '.join(sorted(unknown))}")
    jobs = [(run, window) for window in windows for run in RUNS]

    failed = []
    if not args.tabulate:
        out.mkdir(parents=True, exist_ok=True)
        checks = "power,ir" if args.ir else "power"
        with ThreadPoolExecutor(args.jobs) as pool:
            failed += [reason for reason in pool.map(
                lambda job: launch(out, job[0], job[1], checks, args.layout, args.cores, args.grade, args.config),
                jobs) if reason]
    elif not out.is_dir():
        sys.exit(f"power passes: {out} not found")

    rows, accesses = [], []
    for run, window in jobs:
        try:
            row, sram_rows = count_window(out, run, window, adder, new_adder)
        except WindowError as error:
            failed.append(f"{run} {window[0]}: {error}")
            rows.append({"run": run, "pass": window[0]})
            continue
        rows.append(row)
        accesses += sram_rows

    print(f"note: {ACCESS_RULE}")
    print(f"note: sign-off's count adds {adder} mW to each SRAM's Liberty power, as the runs did")
    if new_adder != adder:
        print(f"note: signoff_limits_mw adds the limits' {new_adder} mW instead to the same instance power; "
              f"it is a recount of these runs, not a new run")
    print(f"note: the specification's count is {SPEC_ACCESSED_MW} mW for each accessed SRAM "
          f"and {SPEC_IDLE_MW} mW for each other")
    print("\n".join(write_tsv(out / "passes.tsv", PASS_COLUMNS, rows)))
    write_tsv(out / "sram_access.tsv", ACCESS_COLUMNS, accesses)
    print(f"wrote {out / 'passes.tsv'} and {out / 'sram_access.tsv'}")

    virus = [row for row in rows if row["run"] == "virus" and row["pass"] != WHOLE]
    if any("spec_mw" not in row for row in virus):
        print("no highest pass: the virus's passes were not all read")
    elif len(virus) < 2:
        print("no highest pass: fewer than two of the virus's passes in the table")
    else:
        print(f"virus's highest pass by the specification's count: {highest(rows, 'spec_mw')}")
        print(f"virus's highest pass by sign-off's count with {adder} mW: {highest(rows, 'signoff_mw')}")
        if new_adder != adder:
            print(f"virus's highest pass by sign-off's count with the limits' {new_adder} mW: "
                  f"{highest(rows, 'signoff_limits_mw')}")
    for line in failed:
        print(f"FAILED {line}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
