#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
import cell_models  # noqa: E402

ROOT = cell_models.ROOT
BENCH = os.path.join(ROOT, "tests/scan/reset_x_tb.sv")
RUNNER = os.path.join(ROOT, "tools/fourstate.sh")


def fail(message):
    print(f"reset x: {message}")
    print("FOURSTATE FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Four-state power-up of spinet_fft: no control output may be unknown after both resets.")
    parser.add_argument("--netlist", help="a netlist of spinet_fft in place of the RTL")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the RTL files of design.json")
    parser.add_argument("--out", default="build/checks/reset_x")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # SOURCES
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            fail(f"{netlist} not found")
        try:
            sources = [netlist, *cell_models.write(os.path.join(out, "cells"), cell_models.netlist_masters(netlist))]
        except cell_models.ModelError as error:
            fail(str(error))
        design = netlist
    else:
        rtl_root = os.path.abspath(args.rtl_root)
        files = json.load(open(os.path.join(ROOT, "design.json")))["files"]
        sources = [os.path.join(rtl_root, path) for path in files]
        sources += [cell_models.SRAM_MODEL, cell_models.GATE_MODEL]
        design = f"the RTL in {rtl_root}"
    sources.append(BENCH)
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail(f"not found: {' '.join(missing)}")
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # SIMULATION
    log = os.path.join(out, "sim.log")
    print(f"reset x: {design}")
    try:
        code = subprocess.run(["bash", RUNNER, file_list, "reset_x_tb", log], timeout=1800).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation timed out, see {log}")
    lines = open(log).read().splitlines() if os.path.exists(log) else []
    for line in lines:
        if line.startswith(("at power-up", "the control", "read ", "write ", "ERROR")) or "unknown" in line:
            print(line)
    if code != 0 or "FOURSTATE PASS" not in lines:
        fail(f"exit {code}, see {log}")
    print("FOURSTATE PASS")


if __name__ == "__main__":
    main()
