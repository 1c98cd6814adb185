#!/usr/bin/env python3
"""Writes a sign-off configuration that runs the power and IR checks on another run or in a window of time."""
import argparse
import re
import sys
from pathlib import Path

# The locked limits name the power virus as the power run. This configuration repeats them with another run
# and an optional window, for the power and IR checks alone, so that every figure comes from the same layout
# and sources.


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/spinet_fft.toml")
    parser.add_argument("--limits", default="signoff/spinet_fft.limits.toml")
    parser.add_argument("--run", default="test=workload")
    parser.add_argument("--from-figure", help="FIGURE that opens the window")
    parser.add_argument("--to-figure", help="FIGURE that closes the window")
    parser.add_argument("--grade", default="1000", help="speed grade in MHz, whose file is read in place of the include")
    parser.add_argument("--layout", help="folder that holds a copy of the grade's flow/final, read in its place")
    parser.add_argument("output")
    args = parser.parse_args()
    if (args.from_figure is None) != (args.to_figure is None):
        sys.exit("workload config: a window needs both --from-figure and --to-figure")

    limits = Path(args.limits).read_text()
    config = Path(args.config).read_text()
    virus = 'workload = "test=virus"'
    if virus not in limits or "# THROUGHPUT" not in limits:
        sys.exit(f"workload config: {args.limits} has no power virus run or no THROUGHPUT section")
    limits = limits.replace(virus, f'workload = "{args.run}"')
    limits = limits[:limits.index("# THROUGHPUT")]

    # The grade's file (name, layout and views) is written into the configuration in place of the include.
    grade_file = Path(f"signoff/grade_{args.grade}.toml")
    include = f'include = ["{args.limits}", "signoff/grade_$grade.toml"]\n'
    if include not in config or "[power]\n" not in config or not grade_file.is_file():
        sys.exit(f"workload config: {args.config} lacks its include or its [power] table, or {grade_file} is missing")
    config = config.replace(include, "")
    grade = grade_file.read_text()
    config = re.sub(r'^grade = "[0-9]+"$', f'grade = "{args.grade}"', config, count=1, flags=re.MULTILINE)
    start = config.index("[power]\n")
    end = config.find("\n[", start)
    if end < 0:
        sys.exit(f"workload config: {args.config} has nothing after its [power] table")
    power = config[start + len("[power]\n"):end + 1]
    config = config[:start] + config[end + 1:]

    # A requested window replaces the project's window.
    if args.from_figure:
        power = "\n".join(line for line in power.split("\n") if not re.match(r"(from|to)_ns\s*=", line))
        power = f'from_ns = "{args.from_figure}"\nto_ns = "{args.to_figure}"\n' + power

    macro = re.search(r"^macro_mw\.fakeram7_2048x39 = [0-9.]+.*$", limits, re.MULTILINE)
    if macro is None:
        sys.exit(f"workload config: {args.limits} has no SRAM power figure")
    limits = limits[:macro.end()] + "\n" + power.rstrip() + "\n" + limits[macro.end():]

    if args.layout:
        final = re.search(r'^def = "(\S+/flow/final/)spinet_fft\.def"$', grade, re.MULTILINE)
        if final is None:
            sys.exit(f"workload config: {grade_file} reads no layout from a flow/final folder")
        grade = grade.replace(final.group(1), args.layout.rstrip("/") + "/")

    # Keys of the top table come before the first table.
    lines = config.split("\n")
    top = [line for line in lines if line.startswith("design =")]
    rest = [line for line in lines if not line.startswith("design =")]
    grade_lines = grade.split("\n")
    first_table = next(i for i, line in enumerate(grade_lines) if line.startswith("["))
    top += grade_lines[:first_table]
    rest += grade_lines[first_table:]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(top) + "\n" + limits + "\n" + "\n".join(rest))


if __name__ == "__main__":
    main()
