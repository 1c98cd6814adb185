#!/usr/bin/env python3
"""Sets the speed grades side by side from their whole sign-off runs: timing in both modes, cells, power, drop
per rail, energy per convolution and the clock tree. Writes a reStructuredText table."""
import argparse
import json
import re
import sys
from pathlib import Path

# Each row: label, then a function of (figures, checks, flow summary) that returns the cell's text.
RAIL = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)")


class Missing(Exception):
    pass


def figure(figures, name):
    if name not in figures:
        raise Missing(f"no figure {name}")
    return float(figures[name])


def rail(checks, net):
    for item in checks.get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{net}":
            found = RAIL.match(item.get("text", ""))
            if not found:
                raise Missing(f"drop/{net} reads '{item.get('text')}'")
            # The drop in mV keeps the digits that sign-off prints (three figures), so 11.4 stays 11.4.
            return f"{found.group(3)} mV ({float(found.group(1)):.2f}%, limit {found.group(2)}%)"
    raise Missing(f"no item drop/{net} in the ir check")


def vt_mix(summary):
    counts = {vt: summary.get(f"cells_{vt}") for vt in ("L", "R", "SL")}
    if None in counts.values():
        raise Missing("the flow's summary gives no cells_L, cells_R or cells_SL")
    total = sum(counts.values())
    return ", ".join(f"{name} {100 * counts[vt] / total:.1f}%" for vt, name in
                     (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")))


ROWS = [
    ("core period", lambda f, c, s: f"{1000 * figure(f, 'period_ns'):.0f} ps"),
    ("setup slack, func SS", lambda f, c, s: f"{1000 * figure(f, 'setup_slack_func_SS_ns'):+.1f} ps"),
    ("setup slack, shift SS", lambda f, c, s: f"{1000 * figure(f, 'setup_slack_shift_SS_ns'):+.1f} ps"),
    ("hold slack, func FF", lambda f, c, s: f"{1000 * figure(f, 'hold_slack_func_FF_ns'):+.1f} ps"),
    ("hold slack, shift FF", lambda f, c, s: f"{1000 * figure(f, 'hold_slack_shift_FF_ns'):+.1f} ps"),
    ("clock latency / skew (SS)", lambda f, c, s: f"{1000 * figure(f, 'clock_latency_ns'):.0f} / "
                                                  f"{1000 * figure(f, 'clock_skew_ns'):.0f} ps"),
    ("port register skew", lambda f, c, s: f"{1000 * figure(f, 'port_skew_ns'):.1f} ps"),
    ("placed cells", lambda f, c, s: f"{figure(f, 'placed_cells'):,.0f}"),
    ("cell area", lambda f, c, s: f"{figure(f, 'cell_area_um2'):,.1f} um2"),
    ("Vt mix (flow's count)", lambda f, c, s: vt_mix(s)),
    ("virus power, z pass (sign-off's count)", lambda f, c, s: f"{figure(f, 'power_mw'):.2f} mW"),
    ("worst static drop, VDD", lambda f, c, s: rail(c, "VDD")),
    ("worst static drop, VSS", lambda f, c, s: rail(c, "VSS")),
    ("cycles per convolution", lambda f, c, s: f"{figure(f, 'bench_conv_cycles'):,.0f}"),
    ("time per convolution", lambda f, c, s: f"{figure(f, 'bench_conv_cycles') * figure(f, 'period_ns') / 1000:.1f} us"),
    ("energy per convolution at the z pass's power", lambda f, c, s: f"{figure(f, 'conv_energy_nj'):,.0f} nJ"),
    ("DRC violations / router violations", lambda f, c, s: f"{figure(f, 'drc_violations'):.0f} / "
                                                           f"{figure(f, 'router_violations'):.0f}"),
]


def read_run(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        sys.exit(f"grades table: {path} not found")
    report = json.loads(path.read_text())
    figures = {name: value for name, value in report.get("figures", {}).items()}
    return report, figures


def read_summary(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                values[words[0]] = float(words[1])
            except ValueError:
                pass
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs=4, action="append", required=True,
                        metavar=("MHZ", "RUN", "SUMMARY", "COMMIT"),
                        help="a grade in MHz or a column label, its whole sign-off run folder, its flow's final summary report, and the "
                             "commit that the run built")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    columns, problems = [], []
    for mhz, run, summary, commit in args.grade:
        report, figures = read_run(run)
        if report.get("not_run"):
            problems.append(f"{run} left checks out: {', '.join(report['not_run'])}")
        verdict = report.get("verdict", "")
        cells = []
        for label, cell in ROWS:
            try:
                cells.append(cell(figures, report.get("checks", {}), read_summary(summary)))
            except Missing as error:
                problems.append(f"{run}: {error}")
                cells.append("MISSING")
        # A plain number is a grade in MHz; any other label (a grade and its revision) is printed as given.
        columns.append((f"{mhz} MHz" if mhz.isdigit() else mhz, cells, f"{report.get('name')} on {commit}: {verdict}"))

    header = ["figure"] + [name for name, _, _ in columns]
    rows = [[label] + [column[1][index] for column in columns] for index, (label, _) in enumerate(ROWS)]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    runs = [f"- {name}: {source}" for name, _, source in columns]
    text = ("..\n   Generated by scripts/grades_table.py from the runs' report.json and the flows' final summaries;\n"
            "   do not edit.\n\n" + "\n".join(lines) + "\n\nRuns:\n\n" + "\n".join(runs) + "\n")
    args.output.write_text(text)
    print(text)
    for problem in problems:
        print(f"FAILED {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
