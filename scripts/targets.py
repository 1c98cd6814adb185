#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMITS = os.path.join(ROOT, "signoff/spinet_fft.limits.toml")

# TARGETS
# The outline target has no tolerance, so the floorplan check's tolerances are used (53% +- 3 points of
# utilization and an aspect ratio of 1.4 +- 0.02).
SLVT_MAX_SHARE = 0.35
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = "M7"
# The core period of each speed grade in ns. The specification bounds it at 1.0 ns; 0.833 ns is the faster
# grade's own target.
GRADE_PERIODS_NS = {"1000": 1.0, "1200": 0.833}

# The flow's reports round their figures.
SHARE_AGREEMENT = 0.002
UTILIZATION_AGREEMENT = 0.006

LEFS = """
source flow/config.tcl
puts $tech_lef
puts [join $cell_lefs \\n]
puts $macro_lef
"""


class Targets:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def stop(message):
    print(f"targets: {message}")
    print("TARGETS FAIL")
    sys.exit(1)


def read_file(path, what):
    if not os.path.isfile(path):
        stop(f"{what} {path} not found")
    return open(path).read()


# LIBRARY
def lef_paths():
    process = subprocess.run(["tclsh", "/dev/stdin"], input=LEFS, capture_output=True, text=True, cwd=ROOT)
    if process.returncode != 0:
        stop(f"flow/config.tcl could not be read: {process.stderr.strip()}")
    return process.stdout.split()


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in read_file(path, "LEF").splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": None}
            elif name and words and words[0] == "CLASS" and kind == "MACRO":
                masters[name]["class"] = " ".join(words[1:])
            elif name and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
    return masters, sites


# LAYOUT
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    text = read_file(path, "DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = section(text, "COMPONENTS")
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not units or components is None or not rows:
        stop(f"{path} has no units, components or rows")
    scale = float(units.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M)
    return scale, masters, rows


def core_box(rows, scale, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            stop(f"no LEF size for site {site}")
        width, height = sites[site]
        x, y = float(x) / scale, float(y) / scale
        count_x, count_y = int(count_x), int(count_y)
        right = x + (count_x - 1) * float(step_x) / scale + width
        top = y + (count_y - 1) * float(step_y) / scale + height
        boxes.append((x, y, right, top))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# REPORTS
def read_reports(prefix):
    figures = {}
    summary = read_file(f"{prefix}_summary.rpt", "the flow's summary report")
    for line in summary.splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                pass
    area_path = f"{prefix}_area.rpt"
    if "utilization_pct" not in figures and os.path.isfile(area_path):
        match = re.search(r"Design area\s+([\d.]+)\s+um\^2\s+([\d.]+)% utilization", open(area_path).read())
        if match:
            figures["utilization_pct"] = float(match.group(2))
    missing = [name for name in ("slvt_share", "utilization_pct") if name not in figures]
    if missing:
        stop(f"the flow's reports under {prefix}_* give no {' or '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Checks the final layout against the specification's targets that sign-off does not judge.")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/spinet_fft.def")
    parser.add_argument("--reports", help="prefix of the flow's reports (default: the DEF without .def)")
    parser.add_argument("--grade", default="1000", choices=sorted(GRADE_PERIODS_NS), help="speed grade in MHz")
    parser.add_argument("--run", help="the grade's sign-off run folder, whose core period is checked (default: none)")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        stop("FLOW_HOME is not set")
    prefix = args.reports or re.sub(r"\.def$", "", args.def_file)
    paths = lef_paths()
    masters, sites = read_lefs(paths)
    scale, placed, rows = read_def(args.def_file)
    reported = read_reports(prefix)
    print(f"targets: {args.def_file}, {len(placed)} components, {len(rows)} rows; "
          f"reports {prefix}_summary.rpt; {len(paths)} LEFs")

    unknown = sorted({master for master in placed if master not in masters or masters[master]["size"] is None})
    if unknown:
        stop(f"no LEF size for {' '.join(unknown[:5])}")
    result = Targets()

    # SLVT SHARE
    logic = [master for master in placed if masters[master]["class"].split()[0] == "CORE"
             and masters[master]["class"] not in ("CORE SPACER", "CORE WELLTAP")]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = slvt / len(logic) if logic else 0.0
    result.check("SLVT share", bool(logic) and share <= SLVT_MAX_SHARE,
                 f"{slvt} of {len(logic)} instances ({share * 100:.1f}%), at most {SLVT_MAX_SHARE * 100:.0f}%; "
                 f"fill, decap and taps are not counted")
    result.check("SLVT share in the flow's report", abs(share - reported["slvt_share"]) <= SHARE_AGREEMENT,
                 f"{reported['slvt_share']:.3f} in {prefix}_summary.rpt, {share:.3f} in the DEF")

    # UTILIZATION AND ASPECT
    left, bottom, right, top = core_box(rows, scale, sites)
    width, height = right - left, top - bottom
    area = 0.0
    macros = 0
    for master in placed:
        kind = masters[master]["class"]
        if kind == "CORE SPACER":
            continue
        size = masters[master]["size"]
        area += size[0] * size[1]
        macros += kind.startswith("BLOCK")
    utilization = area / (width * height)
    result.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{area:.0f} um2 of cells, taps and {macros} macros over a core of {width:.2f} x {height:.2f} um "
                 f"is {utilization * 100:.1f}%, against {UTILIZATION * 100:.0f} +- {UTILIZATION_TOLERANCE * 100:.0f}%")
    result.check("utilization in the flow's report",
                 abs(utilization * 100 - reported["utilization_pct"]) <= UTILIZATION_AGREEMENT * 100,
                 f"{reported['utilization_pct']:.1f}% in the reports, {utilization * 100:.1f}% in the DEF")
    aspect = width / height
    result.check("aspect ratio", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um from the rows, {aspect:.3f} against {ASPECT} +- {ASPECT_TOLERANCE}")

    # SIGNAL LAYERS
    # Sign-off's routing check fails any signal or clock wire or pin above its top layer, so only its setting
    # is read here.
    limits = tomllib.loads(read_file(LIMITS, "sign-off limits"))
    top_layer = limits.get("routing", {}).get("top_layer")
    result.check("signal layers", top_layer == TOP_SIGNAL_LAYER,
                 f"sign-off judges signal wires up to {top_layer} ([routing] top_layer in "
                 f"{os.path.relpath(LIMITS, ROOT)}), the specification allows M1 to {TOP_SIGNAL_LAYER}")

    # GRADE PERIOD
    # The period that sign-off timed, from its report: the core clock's, the first clock of design.json.
    if args.run:
        report = os.path.join(args.run, "report.json")
        try:
            figures = json.loads(read_file(report, "sign-off report"))["figures"]
            period = float(figures["period_ns"])
        except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
            stop(f"{report} gives no period_ns figure ({error!r})")
        target = GRADE_PERIODS_NS[args.grade]
        result.check(f"core period of the {args.grade} MHz grade", period <= target + 1e-9,
                     f"{period * 1000:.1f} ps timed by sign-off in {report}, at most {target * 1000:.0f} ps")
    else:
        print(f"note: no sign-off run given, so the core period of the {args.grade} MHz grade is not checked")

    print("TARGETS FAIL" if result.failures else "TARGETS PASS")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
