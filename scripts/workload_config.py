#!/usr/bin/env python3
"""Writes a sign-off configuration that runs the power and IR checks on another run or in a window of time."""
import argparse
import re
import sys
from pathlib import Path

# The locked limits name the power virus as the power run. This configuration repeats them with another run
# and an optional window, for the power and IR checks alone, so that every figure comes from the same layout
# and sources. Included files cannot override one another, so every include is written out in full.

FROZEN_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


def fail(message):
    sys.exit(f"workload config: {message}")


def take_table(text, header):
    found = re.search(rf"^{re.escape(header)}\n", text, re.MULTILINE)
    if found is None:
        return text, None
    start = found.start()
    end = text.find("\n[", start)
    if end < 0:
        return text[:start], text[start + len(header) + 1:]
    return text[:start] + text[end + 1:], text[start + len(header) + 1:end + 1]


def drop_tables(text, keep):
    lines = text.split("\n")
    headers = [i for i, line in enumerate(lines) if line.startswith("[")] + [len(lines)]
    dropped = set()
    for header, end in zip(headers, headers[1:]):
        if keep(lines[header], "\n".join(lines[header:end])):
            continue
        start = header
        while start > 0 and lines[start - 1].startswith("#"):
            start -= 1
        while end > header + 1 and lines[end - 1].startswith("#"):
            end -= 1
        dropped.update(range(start, end))
    return "\n".join(line for i, line in enumerate(lines) if i not in dropped)


def needed(header, table):
    if header == "[frozen]":
        return False
    figure = re.search(r'^figure = "(\w+)"', table, re.MULTILINE)
    return not (header == "[[goal]]" and figure and figure.group(1) in FROZEN_FIGURES)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/spinet_fft.toml", help="the revision's sign-off configuration")
    parser.add_argument("--limits", default="signoff/spinet_fft.limits.toml")
    parser.add_argument("--run", default="test=workload")
    parser.add_argument("--from-figure", help="FIGURE that opens the window")
    parser.add_argument("--to-figure", help="FIGURE that closes the window")
    parser.add_argument("--grade", default="1000", help="speed grade in MHz, whose file is read in place of the include")
    parser.add_argument("--layout", help="folder that holds a copy of the grade's final layout, read in its place")
    parser.add_argument("output")
    args = parser.parse_args()
    if (args.from_figure is None) != (args.to_figure is None):
        fail("a window needs both --from-figure and --to-figure")

    for name in (args.limits, args.config):
        if not Path(name).is_file():
            fail(f"{name} not found")
    limits = Path(args.limits).read_text()
    config = Path(args.config).read_text()
    virus = 'workload = "test=virus"'
    if virus not in limits or "# THROUGHPUT" not in limits:
        fail(f"{args.limits} has no power virus run or no THROUGHPUT section")
    limits = limits.replace(virus, f'workload = "{args.run}"')
    limits = limits[:limits.index("# THROUGHPUT")]

    # INCLUDES
    # The grade's file is signoff/<stem>_$grade.toml, or signoff/grade_$grade.toml for the frozen revision. Its top
    # keys lead the configuration and its tables close it. Every other include but the limits follows the
    # configuration's own tables.
    include = re.search(r"^include = \[([^]]*)\]\n", config, re.MULTILINE)
    names = re.findall(r'"([^"]+)"', include.group(1)) if include else []
    stem = Path(args.config).stem
    grade_name = next((name for name in (f"signoff/{stem}_$grade.toml", "signoff/grade_$grade.toml")
                       if name in names), None)
    if args.limits not in names or grade_name is None:
        fail(f"{args.config} does not include {args.limits} and signoff/{stem}_$grade.toml or "
             f"signoff/grade_$grade.toml")
    grade_file = Path(grade_name.replace("$grade", args.grade))
    missing = [name for name in names if not Path(name.replace("$grade", args.grade)).is_file()]
    if missing:
        fail(f"{', '.join(missing)} not found for grade {args.grade}")
    config = config.replace(include.group(0), "")
    grade = grade_file.read_text()
    for name in names:
        if name in (args.limits, grade_name):
            continue
        text = Path(name.replace("$grade", args.grade)).read_text()
        head = text.split("\n[", 1)[0]
        if re.search(r"^\w+\s*=", head, re.MULTILINE):
            fail(f"{name} sets keys outside a table, which only the grade's file may")
        config = config.rstrip("\n") + "\n\n" + text

    # The frozen check is not run on a window, and [frozen] start names the layout that the ECO started from. The
    # table goes, and with it the goals on the figures that only that check gives.
    config = drop_tables(config, needed)
    grade = drop_tables(grade, needed)

    config = re.sub(r'^grade = "[0-9]+"$', f'grade = "{args.grade}"', config, count=1, flags=re.MULTILINE)
    config, power = take_table(config, "[power]")
    grade, grade_power = take_table(grade, "[power]")
    if power is None and grade_power is None:
        fail(f"{args.config} and its includes have no [power] table")
    power = (power or "") + (grade_power or "")

    # A requested window replaces the project's window.
    if args.from_figure:
        power = "\n".join(line for line in power.split("\n") if not re.match(r"(from|to)_ns\s*=", line))
        power = f'from_ns = "{args.from_figure}"\nto_ns = "{args.to_figure}"\n' + power

    macro = re.search(r"^macro_mw\.fakeram7_2048x39 = [0-9.]+.*$", limits, re.MULTILINE)
    if macro is None:
        fail(f"{args.limits} has no SRAM power figure")
    limits = limits[:macro.end()] + "\n" + power.rstrip() + "\n" + limits[macro.end():]

    if args.layout:
        final = re.search(r'^def = "(\S+/)spinet_fft\.def"$', grade, re.MULTILINE)
        if final is None:
            fail(f"{grade_file} names no final DEF")
        grade = grade.replace(final.group(1), args.layout.rstrip("/") + "/")

    # Keys of the top table come before the first table.
    lines = config.split("\n")
    first_table = next((i for i, line in enumerate(lines) if line.startswith("[")), len(lines))
    top = [line for line in lines[:first_table] if re.match(r"\w+\s*=", line)]
    rest = [line for i, line in enumerate(lines) if i >= first_table or line not in top]
    grade_lines = grade.split("\n")
    first_table = next(i for i, line in enumerate(grade_lines) if line.startswith("["))
    top += grade_lines[:first_table]
    rest += grade_lines[first_table:]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(top) + "\n" + limits + "\n" + "\n".join(rest))


if __name__ == "__main__":
    main()
