#!/usr/bin/env python3
"""Writes the design description of a speed grade: design.json with the core clock's period and target set to the
grade's, so that sign-off runs the bench, the gate simulations and the power workload at that period."""
import argparse
import json
import sys
from pathlib import Path

# The core clock's period of each grade in ns, as constraints/spinet_fft.func.sdc sets it.
GRADE_PERIODS_NS = {"1000": 1.0, "1200": 0.833}
CORE_CLOCK = "clk_core"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, choices=sorted(GRADE_PERIODS_NS))
    parser.add_argument("source", type=Path, help="the default grade's design.json")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    design = json.loads(args.source.read_text())
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == CORE_CLOCK]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit(f"grade design: {args.source} must give {CORE_CLOCK} once, as its first clock")
    period = GRADE_PERIODS_NS[args.grade]
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
