#!/usr/bin/env python3
"""Writes the design description of an ECO revision: the patched copy's design.json with its RTL, bench, vectors
and model taken from the copy, and the core period of the speed grade."""
import argparse
import json
import sys
from pathlib import Path

from grade_design import CORE_CLOCK, GRADE_PERIODS_NS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, choices=sorted(GRADE_PERIODS_NS))
    parser.add_argument("--source", required=True, type=Path, help="the patched copy's folder, from the project's root")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    copy = args.source.as_posix().rstrip("/")
    design = json.loads((args.source / "design.json").read_text())
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != CORE_CLOCK:
        sys.exit(f"eco design: {args.source}/design.json must give {CORE_CLOCK} as its first clock")
    period = GRADE_PERIODS_NS[args.grade]
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # The bench runs from the project's root, so every path of the copy is given from there. The run names stay
    # those of the released bench, which the limits name; the copy's bench finds its own vectors (eco.mk).
    design["files"] = [f"{copy}/{path}" for path in design["files"]]
    design["inc"] = [f"{copy}/{path}" for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
    bench["inc"] = [f"{copy}/{path}" for path in bench.get("inc", [])]
    if bench.get("data") != ["tests/cases"]:
        sys.exit(f"eco design: the bench's data must be tests/cases, not {bench.get('data')}")
    bench["data"] = [f"{copy}/tests/cases"]
    design["model"] = f"{copy}/{design['model']}"

    for path in design["files"] + bench["files"] + [design["model"]]:
        if not Path(path).is_file():
            sys.exit(f"eco design: {path} is missing")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
