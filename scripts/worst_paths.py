#!/usr/bin/env python3
"""Worst setup, hold and crossing paths and the clk_core tree of a sign-off run's final layout, timed by OpenSTA."""
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import textwrap
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "worst_paths.tcl"
SRAM_CELL = "fakeram7_2048x39"
CORE_CLOCK = "clk_core"
TRUNK_PREFIX = "clk_core_trunk"

# The SS session of func also times the crossings, the worst path of each pair of units and each SRAM's worst read.
SESSIONS = [("func", "SS", True), ("shift", "SS", False), ("func", "FF", False), ("shift", "FF", False)]

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# GROUPS
UNIT_NAMES = {
    "g_lane[*].u_lane": "lane rotator",
    "g_lane[*].u_ssm": "split-scale-merge",
    "u_xbar": "crossbar",
    "u_ahb": "AHB-Lite port",
    "u_cdc": "clock-domain crossing",
    "u_pack": "grid pack",
    "u_unpack": "grid unpack",
    "u_seq": "sequencer",
    "u_addr": "address",
    "u_mbist": "BIST",
    "u_core_reset_sync": "reset synchronizers",
    "u_fabric_reset_sync": "reset synchronizers",
}
SRAM_NAMES = {"bank": "bank SRAM", "infl": "influence SRAM"}
PORT_FAMILIES = [("ahb_", "AHB-Lite pins"), ("gin_", "grid pins"), ("gout_", "grid pins"), ("scan_", "scan pins"),
                 ("rst_", "reset pins"), ("test_mode", "test pins"), ("clk_", "clock pins")]

NUMBER = r"-?\d+(?:\.\d+)?"
LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*)(\S.*?)\s*$")
PIN_LINE = re.compile(r"^([\^v]) (\S+) \((\S+)\)$")
EXTERNAL = re.compile(r"^(?:[\^v] )?(input|output) external delay$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
CHECK_TIME = re.compile(r"^(library (setup|hold|recovery|removal) time|clock gating (setup|hold) time)$")


class Failure(Exception):
    pass


class TimedPath:
    pass


def unit_name(name):
    if "clock_gate" in name:
        return "clock gates"
    head = re.sub(r"\[\d+\]", "[*]", name.split("/")[0])
    return UNIT_NAMES.get(head, head)


def sram_name(name):
    return SRAM_NAMES.get(re.sub(r"\d+$", "", name.split("/")[0]), "SRAM")


def family_of(port):
    for prefix, family in PORT_FAMILIES:
        if port.startswith(prefix):
            return family
    return "other pins"


def group_of(path):
    if path.start_cell == SRAM_CELL:
        return f"{sram_name(path.start)} read to {unit_name(path.end)}"
    if path.start_is_port:
        return family_of(path.start)
    if path.end_is_port:
        return family_of(path.end)
    if path.end_cell == SRAM_CELL:
        return f"{sram_name(path.end)} inputs"
    return unit_name(path.end)


# REPORT PARSING
# At 833 ps the core and fabric periods (833 and 2500 ps) have no common period within the timer's search, and
# it says so before the first path. Every path between the two clocks is bounded by the constraints'
# set_max_delay, which takes the place of the period there, so that warning alone is accepted.
COMMON_PERIOD_WARNING = "Warning 1010: No common period was found between clocks clk_core and clk_fabric."


def split_blocks(text, source):
    if "No paths found" in text and "Startpoint:" not in text:
        return []
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    head = "\n".join(line for line in blocks[0].strip().splitlines() if line.strip() != COMMON_PERIOD_WARNING)
    if head and not all(line.startswith("Unit pair: ") for line in head.splitlines()):
        raise Failure(f"{source}: text before the first path: {head.splitlines()[0]}")
    return blocks[1:]


def parse_block(block, source):
    lines = block.splitlines()
    path = TimedPath()
    path.source = source
    header = {}
    body = None
    for index, line in enumerate(lines):
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
        if match:
            header[match.group(1)] = match.group(2).strip()
        elif re.match(r"^\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$", line):
            body = index + 2
            break
        elif line.strip() and not line.startswith(" ") and not line.startswith("Unit pair: "):
            raise Failure(f"{source}: unparsed header line: {line}")
    if body is None or len(header) != 4:
        raise Failure(f"{source}: path without a full header near: {lines[0]}")
    path.start = header["Startpoint"].split()[0]
    path.end = header["Endpoint"].split()[0]
    start_words, end_words = header["Startpoint"], header["Endpoint"]
    path.start_is_port = "(input port" in start_words
    path.end_is_port = "(output port" in end_words
    clocks = [re.search(r"clocked by (\S+?)\)", words) for words in (start_words, end_words)]
    path.start_clock, path.end_clock = (match.group(1) if match else None for match in clocks)
    path.crossing = None not in (path.start_clock, path.end_clock) and path.start_clock != path.end_clock
    path.timer_group = header["Path Group"]
    path.kind = header["Path Type"]
    if path.kind not in ("max", "min"):
        raise Failure(f"{source}: path type {path.kind}")

    arrival = []
    required = []
    path.arrival = path.required = path.slack = None
    phase = arrival
    for line in lines[body:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        slack = SLACK.match(line)
        if slack:
            path.slack = float(slack.group(1))
            break
        match = LINE.match(line)
        if not match:
            raise Failure(f"{source}: unparsed line: {line}")
        numbers = [float(word) for word in match.group(1).split()]
        text = match.group(2)
        if text == "data arrival time":
            if path.arrival is None:
                path.arrival = numbers[-1]
                phase = required
            continue
        if text == "data required time":
            if path.required is None:
                path.required = numbers[-1]
                phase = None
            continue
        if phase is None:
            raise Failure(f"{source}: unparsed line after the required time: {line}")
        phase.append((numbers, text, line))
    if None in (path.arrival, path.required, path.slack):
        raise Failure(f"{source}: path {path.start} to {path.end} lacks its arrival, required time or slack")
    read_arrival(path, arrival)
    read_required(path, required)
    path.group = group_of(path)
    return path


def pin_of(numbers, text, line, source):
    match = PIN_LINE.match(text)
    if not match or len(numbers) < 2:
        raise Failure(f"{source}: unparsed line: {line}")
    name, cell = match.group(2), match.group(3)
    instance = name if cell in ("in", "out") else name.rsplit("/", 1)[0]
    return {"pin": name, "cell": cell, "instance": instance, "delay": numbers[-2], "time": numbers[-1]}


def read_arrival(path, entries):
    source = path.source
    path.launch_clock = None
    path.launch_edge = None
    path.external_in = 0.0
    pins = []
    data_from = None
    for numbers, text, line in entries:
        edge = CLOCK_EDGE.match(text)
        external = EXTERNAL.match(text)
        if edge:
            path.launch_clock, path.launch_edge = edge.group(1), numbers[-1]
        elif text == "clock source latency":
            pass
        elif external:
            path.external_in = numbers[-2]
            path.launch_latency = None if path.launch_edge is None else numbers[-1] - numbers[-2] - path.launch_edge
            data_from = len(pins)
        else:
            pins.append(pin_of(numbers, text, line, source))
    path.start_cell = None
    if data_from is None:
        launch = next((index for index, pin in enumerate(pins) if pin["instance"] == path.start), None)
        if launch is None:
            raise Failure(f"{source}: no clock pin of the startpoint {path.start} on its path")
        path.start_cell = pins[launch]["cell"]
        path.launch_latency = None if path.launch_edge is None else pins[launch]["time"] - path.launch_edge
        previous = pins[launch]["instance"]
        data_from = launch + 1
    else:
        previous = None
    path.sram = None
    path.cell = path.wire = 0.0
    path.cells = []
    path.vt_delay = Counter()
    path.pins = [pin["pin"] for pin in pins[data_from:]]
    if not path.pins:
        raise Failure(f"{source}: the path of {path.start} to {path.end} has no data pins")
    path.end_cell = pins[-1]["cell"]
    for pin in pins[data_from:]:
        if pin["cell"] == "in" or pin["instance"] == previous:
            if pin["cell"] == SRAM_CELL and path.sram is None:
                path.sram = pin["delay"]
            else:
                path.cell += pin["delay"]
                if pin["cell"] != "in" and (not path.cells or path.cells[-1][0] != pin["instance"]):
                    path.cells.append((pin["instance"], pin["cell"]))
                suffix = VT_SUFFIX.search(pin["cell"])
                if suffix:
                    path.vt_delay[VT_NAMES[suffix.group(1)]] += pin["delay"]
        else:
            path.wire += pin["delay"]
        previous = pin["instance"]
    total = ((path.launch_edge or 0.0) + (path.launch_latency or 0.0) + path.external_in + (path.sram or 0.0)
             + path.cell + path.wire)
    if abs(total - path.arrival) > 0.002 * (len(pins) + 4):
        raise Failure(f"{source}: parts of the arrival of {path.start} to {path.end} add to {total:.4f}, "
                      f"not {path.arrival:.4f}")
    vt = Counter()
    for _, cell in path.cells:
        suffix = VT_SUFFIX.search(cell)
        if suffix:
            vt[VT_NAMES[suffix.group(1)]] += 1
    path.vt = vt


def read_required(path, entries):
    source = path.source
    path.capture_clock = path.capture_edge = path.capture_latency = None
    path.uncertainty = path.crpr = path.check = path.external_out = path.bound = None
    last_pin = None
    total = 0.0
    for numbers, text, line in entries:
        edge = CLOCK_EDGE.match(text)
        external = EXTERNAL.match(text)
        check = CHECK_TIME.match(text)
        delay = numbers[-2] if len(numbers) >= 2 else None
        if delay is None:
            raise Failure(f"{source}: unparsed line: {line}")
        total += delay
        if edge:
            path.capture_clock, path.capture_edge = edge.group(1), numbers[-1]
        elif text == "clock source latency":
            pass
        elif external:
            path.external_out = delay
            if path.capture_edge is not None:
                path.capture_latency = numbers[-1] - delay - path.capture_edge
        elif text in ("max_delay", "min_delay"):
            path.bound = delay
        elif text == "clock uncertainty":
            path.uncertainty = delay
        elif text == "clock reconvergence pessimism":
            path.crpr = delay
        elif check:
            path.check = delay
        else:
            last_pin = pin_of(numbers, text, line, source)
            if path.external_out is None and path.capture_edge is not None:
                path.capture_latency = last_pin["time"] - path.capture_edge
    if path.capture_edge is not None and path.external_out is None:
        if last_pin is None or last_pin["instance"] != path.end:
            raise Failure(f"{source}: the capture clock of {path.end} does not end at its clock pin")
    if abs(total - path.required) > 0.002 * (len(entries) + 2):
        raise Failure(f"{source}: parts of the required time of {path.end} add to {total:.4f}, not {path.required:.4f}")
    margin = path.required - path.arrival if path.kind == "max" else path.arrival - path.required
    if abs(margin - path.slack) > 0.002:
        raise Failure(f"{source}: slack {path.slack} of {path.end} is not its required time less its arrival")


def read_paths(file):
    if not file.exists():
        raise Failure(f"{file} was not written")
    paths = [parse_block(block, file.name) for block in split_blocks(file.read_text(), str(file))]
    if not paths:
        raise Failure(f"{file} holds no path")
    return paths


def worst_by_endpoint(paths, count):
    kept = {}
    for path in sorted(paths, key=lambda path: path.slack):
        kept.setdefault(path.end, path)
    return sorted(kept.values(), key=lambda path: path.slack)[:count]


def worst_by_group(paths):
    kept = {}
    for path in sorted(paths, key=lambda path: path.slack):
        kept.setdefault(path.group, path)
    return sorted(kept.values(), key=lambda path: path.slack)


# CLOCK TREE
def read_tree(file):
    if not file.exists():
        raise Failure(f"{file} was not written")
    sinks = []
    chains = {}
    for line in file.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "sink" and len(words) == 7:
            sinks.append({"pin": words[1], "cell": words[2], "net": words[3], "early": float(words[4]),
                          "late": float(words[5]), "clocks": int(words[6])})
        elif words[0] == "chain" and len(words) >= 3:
            chains[words[1]] = [word.rsplit(":", 1) for word in words[2:]]
        else:
            raise Failure(f"{file}: unparsed line: {line}")
    if not sinks:
        raise Failure(f"{file} lists no register clock pin")
    tree = {"flops": [], "srams": [], "other": []}
    for sink in sinks:
        if sink["net"] not in chains:
            raise Failure(f"{file}: no chain for {sink['net']}")
        chain = chains[sink["net"]]
        if chain[0] != ["port", CORE_CLOCK]:
            raise Failure(f"{file}: the clock of {sink['pin']} does not come from the {CORE_CLOCK} pin")
        if sink["clocks"] != 1:
            raise Failure(f"{file}: {sink['pin']} has {sink['clocks']} clocks")
        cells = chain[1:]
        sink["stages"] = len(cells)
        sink["trunk"] = sum(1 for name, _ in cells if name.startswith(TRUNK_PREFIX))
        sink["gates"] = sum(1 for _, cell in cells if cell.startswith("ICG"))
        sink["inverters"] = sum(1 for _, cell in cells if cell.startswith("INV"))
        sink["buffers"] = sum(1 for _, cell in cells if cell.startswith("BUF"))
        if sink["stages"] != sink["gates"] + sink["inverters"] + sink["buffers"]:
            odd = [cell for _, cell in cells if not cell.startswith(("ICG", "INV", "BUF"))]
            raise Failure(f"{file}: {sink['pin']} is clocked through {', '.join(odd)}")
        if sink["inverters"] % 2:
            raise Failure(f"{file}: {sink['pin']} is clocked through an odd number of inverters")
        sink["latency"] = (sink["early"] + sink["late"]) / 2
        sink["chain"] = cells
        kind = "srams" if sink["cell"] == SRAM_CELL else "other" if sink["cell"].startswith("ICG") else "flops"
        tree[kind].append(sink)
    if not tree["flops"]:
        raise Failure(f"{file} lists no flop")
    tree["by_pin"] = {sink["pin"]: sink for sink in sinks}
    return tree


def tree_summary(tree):
    flops = tree["flops"]
    latencies = [sink["latency"] for sink in flops]
    summary = {
        "flops": len(flops),
        "srams": len(tree["srams"]),
        "latency": (min(latencies), sum(latencies) / len(latencies), max(latencies)),
        "late": (min(sink["late"] for sink in flops), max(sink["late"] for sink in flops)),
        "stages": Counter(sink["stages"] for sink in flops),
        "buffers": Counter(sink["buffers"] + sink["inverters"] for sink in flops),
        "trunk": Counter(sink["trunk"] for sink in flops),
        "gates": Counter(sink["gates"] for sink in flops),
    }
    if tree["srams"]:
        sram = [sink["latency"] for sink in tree["srams"]]
        summary["sram_latency"] = (min(sram), max(sram))
        summary["sram_stages"] = Counter(sink["stages"] for sink in tree["srams"])
        summary["sram_trunk"] = Counter(sink["trunk"] for sink in tree["srams"])
    trunk_cells = []
    head = []
    for sink in flops:
        names = [name for name, _ in sink["chain"]]
        if sink["trunk"]:
            first = next(index for index, name in enumerate(names) if name.startswith(TRUNK_PREFIX))
            last = max(index for index, name in enumerate(names) if name.startswith(TRUNK_PREFIX))
            if len(sink["chain"][first:last + 1]) > len(trunk_cells):
                trunk_cells = sink["chain"][first:last + 1]
                head = sink["chain"][:first]
    summary["trunk_cells"] = trunk_cells
    summary["head"] = head
    return summary


# SIGN-OFF INPUTS
def signoff_libraries(run, mode, corner):
    script = run / "timing" / mode / corner / "sta.tcl"
    if not script.exists():
        raise Failure(f"{script} is missing, so the run's Liberty files are unknown")
    text = script.read_text()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    odb = re.search(r'^set ::so::odb "(.*)"$', text, re.M)
    if not libs or not odb:
        raise Failure(f"{script}: no ::so::libs or ::so::odb line")
    # The run folder may have moved since sign-off wrote its absolute paths.
    original = odb.group(1)[:-len("/layout/final.odb")]
    found = []
    for lib in re.findall(r'"([^"]+)"', libs.group(1)):
        if lib.startswith(original + "/"):
            lib = str(run) + lib[len(original):]
        if not Path(lib).exists():
            raise Failure(f"Liberty file {lib} of {script} is missing")
        found.append(lib)
    if not found:
        raise Failure(f"{script} lists no Liberty file")
    return found


def signoff_worst(run, mode, corner, report, period_ps):
    """Worst slack of one of sign-off's own reports, in ps, or None and the reason."""
    folder = run / "timing" / mode / corner
    file = folder / report
    if not file.exists():
        return None, f"{file.relative_to(run)} missing"
    slacks = [float(match.group(1)) for match in map(SLACK.match, file.read_text().splitlines()) if match]
    # Its unit shows in a later clk_core edge, which a hold report lacks, so the setup report of the session tells.
    edges = []
    if (folder / "setup.rpt").exists():
        edges = [float(value) for value in re.findall(rf"^\s+({NUMBER})\s+{NUMBER}\s+clock {CORE_CLOCK} \(rise edge\)$",
                                                       (folder / "setup.rpt").read_text(), re.M) if float(value) > 0]
    if not slacks or not edges:
        return None, (f"{file.relative_to(run)} holds no slack, or setup.rpt beside it no {CORE_CLOCK} edge "
                      f"to tell its unit")
    return min(slacks) * period_ps / min(edges), str(file.relative_to(run))


REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]")
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{\S+\}\]")


def references_of(lines):
    return dict(REFERENCE.findall("\n".join(lines)))


def compare_constraints(ours, theirs):
    """A line on the timer's constraints against sign-off's, and the port reference pins by clock of each."""
    mine = [line for line in ours.read_text().splitlines() if not line.startswith("#")]
    if not theirs.exists():
        return f"not compared ({theirs} missing)", references_of(mine), {}
    signoff = [line for line in theirs.read_text().splitlines() if not line.startswith("#")]
    if mine == signoff:
        return "same as sign-off's effective.sdc", references_of(mine), references_of(signoff)
    differing = sum(1 for a, b in zip(mine, signoff) if a != b) + abs(len(mine) - len(signoff))
    unpinned = [[REFERENCE_PIN.sub("-reference_pin PIN", line) for line in lines] for lines in (mine, signoff)]
    if unpinned[0] == unpinned[1]:
        text = f"differ from sign-off's effective.sdc only in the reference pin of {differing} port budgets"
    else:
        text = f"DIFFER from sign-off's effective.sdc in {differing} lines, not only in reference pins"
    return text, references_of(mine), references_of(signoff)


# SESSIONS
def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def run_session(run, out, mode, corner, survey, threads, timeout):
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    sdc = ROOT / "constraints" / f"spinet_fft.{mode}.sdc"
    spef = run / "parasitics" / f"{corner}.spef"
    netlist = run / "layout" / "final.v"
    for needed in (sdc, spef, netlist):
        if not needed.exists():
            raise Failure(f"{needed} is missing")
    settings = [
        "namespace eval ::worst {}",
        f"set ::worst::libs {tcl_list(signoff_libraries(run, mode, corner))}",
        f"set ::worst::netlist {{{netlist}}}",
        f"set ::worst::spef {{{spef}}}",
        f"set ::worst::sdc {{{sdc}}}",
        f"set ::worst::repo {{{ROOT}}}",
        f"set ::worst::out {{{folder.resolve()}}}",
        f"set ::worst::survey {int(survey)}",
        f"set ::worst::sram {SRAM_CELL}",
        f"source {{{TCL}}}",
    ]
    (folder / "session.tcl").write_text("\n".join(settings) + "\n")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(folder / "session.tcl")]
    began = time.time()
    with open(folder / "sta.log", "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"OpenSTA session {mode} {corner} timed out after {timeout} s")
    (folder / "seconds").write_text(f"{time.time() - began:.0f}\n")
    if status != 0:
        tail = (folder / "sta.log").read_text().strip().splitlines()[-3:]
        raise Failure(f"OpenSTA session {mode} {corner} failed (exit {status}): {' | '.join(tail)}")
    return folder


def read_facts(folder):
    file = folder / "facts.tsv"
    if not file.exists():
        raise Failure(f"{file} was not written")
    facts = {"unannotated": set(), "clock": {}, "worst_slack": {}}
    for line in file.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "unannotated":
            facts["unannotated"].add(words[1])
        elif words[0] == "clock":
            facts["clock"][words[1]] = float(words[2])
        elif words[0] == "worst_slack":
            facts["worst_slack"][words[1]] = float(words[2])
        else:
            facts[words[0]] = words[1:]
    if "done" not in facts:
        raise Failure(f"{file}: the session did not finish")
    return facts


def warnings_of(folder):
    lines = (folder / "sta.log").read_text().splitlines()
    return [line for line in lines if re.match(r"^(Warning|Error)", line)]


# OUTPUT
def ps(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def vt_text(vt):
    return ", ".join(f"{vt[name]} {name}" for name in ("SLVT", "LVT", "RVT") if vt[name]) or "-"


def latency_text(value, absent="none"):
    return absent if value is None else ps(value)


def check_time(path):
    if path.check is None:
        return None
    return -path.check if path.kind == "max" else path.check


def kinds_text(path):
    counts = Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell) for _, cell in path.cells)
    return ", ".join(f"{count} {cell}" for cell, count in counts.most_common(4))


def text_table(title, paths):
    lines = [title, "=" * len(title)]
    lines.append(f"{'slack':>8} {'launch':>8} {'capture':>8} {'CRPR':>6} {'cell':>7} {'wire':>6} {'SRAM':>6} "
                 f"{'check':>6} {'uncert':>6}  group")
    for path in paths:
        crpr = None if path.crpr is None else abs(path.crpr)
        uncertainty = None if path.uncertainty is None else abs(path.uncertainty)
        lines.append(f"{ps(path.slack, True):>8} {latency_text(path.launch_latency):>8} "
                     f"{latency_text(path.capture_latency):>8} {ps(crpr):>6} {ps(path.cell):>7} {ps(path.wire):>6} "
                     f"{ps(path.sram):>6} {ps(check_time(path)):>6} {ps(uncertainty):>6}  {path.group}")
        lines.append(f"    from {path.start}" + (" (pin)" if path.start_is_port else ""))
        lines.append(f"    to   {path.end}" + (" (pin)" if path.end_is_port else ""))
        extra = []
        if path.external_in:
            extra.append(f"input delay {ps(path.external_in)}")
        if path.external_out is not None:
            extra.append(f"output delay {ps(-path.external_out if path.kind == 'max' else path.external_out)}")
        if path.bound is not None:
            extra.append(f"{'max' if path.kind == 'max' else 'min'}_delay {ps(path.bound)}")
        delays = ", ".join(f"{name} {path.vt_delay[name]:.1f}" for name in ("SLVT", "LVT", "RVT")
                           if path.vt_delay[name])
        lines.append(f"    {len(path.cells)} cells ({kinds_text(path)}); Vt {vt_text(path.vt)}; "
                     f"delay by Vt {delays or '-'}")
        lines.append(f"    timer group {path.timer_group}" + ("; " + ", ".join(extra) if extra else ""))
    lines.append("")
    return lines


def rst_literal(name):
    return f"``{name}``"


def rst_table(title, paths, kind):
    check = "setup" if kind == "max" else "hold"
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["start", "end", "group", "slack", "launch / capture latency", "CRPR", "cell", "wire", "SRAM access",
              check, "Vt mix"]
    lines.append("   * - " + header[0])
    lines.extend(f"     - {cell}" for cell in header[1:])
    for path in paths:
        if path.launch_latency is None and path.capture_latency is None:
            latency = "not counted"
        else:
            latency = " / ".join(latency_text(value, "not counted") for value in (path.launch_latency,
                                                                                 path.capture_latency))
        row = [rst_literal(path.start), rst_literal(path.end), path.group, ps(path.slack, True), latency,
               ps(abs(path.crpr)) if path.crpr is not None else "-", ps(path.cell), ps(path.wire), ps(path.sram),
               ps(check_time(path)), vt_text(path.vt)]
        lines.append("   * - " + row[0])
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def counter_range(counter):
    low, high = min(counter), max(counter)
    return f"{low}" if low == high else f"{low} to {high}"


def gates_text(counter):
    low, high = min(counter), max(counter)
    noun = "clock gate" if high == 1 else "clock gates"
    return f"at most {high} {noun}" if low == 0 and high else f"{counter_range(counter)} {noun}"


def tree_text(summary, quote=str):
    low, mean, high = summary["latency"]
    trunk = summary["trunk_cells"]
    trunk_types = Counter(cell for _, cell in trunk)
    head = " and ".join(f"{quote(name)} ({quote(cell)})" for name, cell in summary["head"]) or "no cell"
    span = f"{quote(trunk[0][0])} to {quote(trunk[-1][0])}" if trunk else "nowhere"
    if len(trunk_types) == 1:
        kinds = f"all {quote(next(iter(trunk_types)))}"
    else:
        kinds = " and ".join(f"{count} {quote(cell)}" for cell, count in trunk_types.items()) or "no cell"
    text = [
        f"At SS the {quote(CORE_CLOCK)} tree reaches {summary['flops']:,} flop clock pins and {summary['srams']} SRAM "
        f"clock pins. The insertion delay at the flops, taken midway between the early and late arrival so that the "
        f"derates cancel, is {low:.1f} ps at the least, {mean:.1f} ps on average and {high:.1f} ps at the most. The "
        f"late arrival alone spans {summary['late'][0]:.1f} to {summary['late'][1]:.1f} ps.",
        f"From the {quote(CORE_CLOCK)} pin to a flop the clock passes {counter_range(summary['stages'])} cells, which "
        f"are {counter_range(summary['buffers'])} buffers and {gates_text(summary['gates'])}. "
        f"The trunk accounts for {counter_range(summary['trunk'])} of those buffers, {kinds} from {span}, and ahead "
        f"of it stands {head}.",
    ]
    if "sram_latency" in summary:
        text.append(f"The SRAM clock pins see {summary['sram_latency'][0]:.1f} to {summary['sram_latency'][1]:.1f} ps "
                    f"through {counter_range(summary['sram_stages'])} cells, "
                    f"{counter_range(summary['sram_trunk'])} of them in the trunk.")
    return text


def histogram(counter):
    return ", ".join(f"{stages}: {count}" for stages, count in sorted(counter.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="finished sign-off run folder")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "worst_paths")
    parser.add_argument("--jobs", type=int, default=2, help="OpenSTA sessions at a time")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to each session")
    parser.add_argument("--reuse", action="store_true", help="read the sessions' reports already in --out")
    parser.add_argument("--grade", default="1000", help="speed grade in MHz, which the functional constraints read")
    args = parser.parse_args()
    os.environ["SPINET_GRADE"] = args.grade
    began = time.time()
    run = args.run.resolve()
    out = args.out.resolve()
    shown = args.out
    try:
        if not (run / "layout" / "final.v").exists():
            raise Failure(f"{run} holds no layout/final.v")
        out.mkdir(parents=True, exist_ok=True)
        marker = out / "run"
        if args.reuse:
            if not marker.exists() or marker.read_text().strip() != str(run):
                raise Failure(f"{out} holds no sessions of {run}")
            folders = [out / f"{mode}_{corner}" for mode, corner, _ in SESSIONS]
        else:
            if shutil.which("sta") is None:
                raise Failure("OpenSTA (sta) is not on the PATH")
            marker.write_text(f"{run}\n")
            with ThreadPoolExecutor(args.jobs) as pool:
                jobs = [pool.submit(run_session, run, out, mode, corner, survey, args.threads, args.timeout)
                        for mode, corner, survey in SESSIONS]
                try:
                    folders = [job.result() for job in jobs]
                except Failure:
                    for job in jobs:
                        job.cancel()
                    raise
        report(run, out, shown, folders, began)
    except Failure as failure:
        print(f"worst_paths: {failure}", file=sys.stderr)
        return 1
    return 0


def report(run, out, shown, folders, began):
    sessions = {}
    for (mode, corner, _), folder in zip(SESSIONS, folders):
        facts = read_facts(folder)
        seconds = (folder / "seconds").read_text().strip() if (folder / "seconds").exists() else "?"
        setup = read_paths(folder / "setup.rpt")
        hold = read_paths(folder / "hold.rpt")
        tree = read_tree(folder / "clock_tree.tsv")
        sessions[(mode, corner)] = {"folder": folder, "facts": facts, "setup": setup, "hold": hold, "seconds": seconds,
                                    "tree": tree}
        for side, paths in (("max", setup), ("min", hold)):
            parsed = min(path.slack for path in paths)
            if abs(parsed - facts["worst_slack"][side]) > 0.002:
                raise Failure(f"{mode} {corner}: worst {side} path parsed at {parsed} ps, the timer says "
                              f"{facts['worst_slack'][side]} ps")
    for (mode, corner), session in sessions.items():
        if CORE_CLOCK not in session["facts"]["clock"]:
            raise Failure(f"the {mode} {corner} session has no clock {CORE_CLOCK}")
    base = sessions[("func", "SS")]
    crossings = {}
    for name, label in (("core_to_fabric", "clk_core to clk_fabric"), ("fabric_to_core", "clk_fabric to clk_core")):
        paths = read_paths(base["folder"] / f"{name}.rpt")
        if paths[0].bound is None:
            raise Failure(f"the worst {label} path has no max_delay bound")
        crossings[label] = paths[0]
    reads = read_paths(base["folder"] / "sram_reads.rpt")
    if len(reads) != int(base["facts"]["srams"][0]) or any(path.start_cell != SRAM_CELL for path in reads):
        raise Failure("sram_reads.rpt does not hold one read path from each SRAM")
    pairs = read_paths(base["folder"] / "unit_pairs.rpt")
    groups = worst_by_group([path for path in pairs + reads if not path.crossing])
    tree = tree_summary(base["tree"])

    sets = [
        ("Five worst setup endpoints, SS, func", "max", worst_by_endpoint(base["setup"], 5)),
        ("Worst setup endpoint, SS, shift", "max", worst_by_endpoint(sessions[("shift", "SS")]["setup"], 1)),
        ("Five worst hold endpoints, FF, func", "min", worst_by_endpoint(sessions[("func", "FF")]["hold"], 5)),
        ("Worst hold endpoint, FF, shift", "min", worst_by_endpoint(sessions[("shift", "FF")]["hold"], 1)),
        ("Worst crossing path each way, SS, func", "max", list(crossings.values())),
        ("Worst setup path of each group, SS, func", "max", groups),
    ]

    # CHECKS
    checks = []
    for (mode, corner), session in sessions.items():
        folder = session["folder"]
        compared, ours, theirs = compare_constraints(folder / "effective.sdc",
                                                     run / "timing" / mode / corner / "effective.sdc")
        checks.append(f"constraints held by the timer, {mode} {corner}: {compared}")
        for clock in sorted(set(ours) | set(theirs)):
            if ours.get(clock) == theirs.get(clock) or clock not in theirs:
                continue
            line = f"  {clock} budgets: reference {ours.get(clock)}, sign-off {theirs[clock]}"
            sinks = session["tree"]["by_pin"]
            if all(pin in sinks for pin in (ours.get(clock), theirs[clock])):
                mine, signoff = (sinks[pin] for pin in (ours[clock], theirs[clock]))
                line += (f"; late arrival {mine['late']:.1f} against {signoff['late']:.1f} ps, early "
                         f"{mine['early']:.1f} against {signoff['early']:.1f} ps")
            checks.append(line)
    reported = [path for _, _, paths in sets for path in paths]
    for (mode, corner), session in sessions.items():
        unannotated = session["facts"]["unannotated"]
        hit = sorted({pin for path in reported for pin in path.pins if pin in unannotated})
        checks.append(f"drivers without parasitics, {mode} {corner}: {session['facts']['unannotated_drivers'][0]}"
                      + (f", ON REPORTED PATHS: {', '.join(hit)}" if hit else ", none on a reported path"))
        falling = int(session["facts"]["tree_fall_sinks"][0])
        if falling:
            checks.append(f"{falling} registers take the falling edge of {CORE_CLOCK} in {mode} {corner} and are left "
                          f"out of the tree figures")
        warnings = warnings_of(session["folder"])
        if warnings:
            checks.append(f"timer warnings, {mode} {corner}: {len(warnings)}, first: {warnings[0]}")
    comparisons = []
    for mode, corner, file, side in (("func", "SS", "setup.rpt", "max"), ("shift", "SS", "setup.rpt", "max"),
                                     ("func", "FF", "hold.rpt", "min"), ("shift", "FF", "hold.rpt", "min")):
        ours = sessions[(mode, corner)]["facts"]["worst_slack"][side]
        period = sessions[(mode, corner)]["facts"]["clock"][CORE_CLOCK]
        theirs, source = signoff_worst(run, mode, corner, file, period)
        label = "setup" if side == "max" else "hold"
        if theirs is None:
            comparisons.append((f"{label} {mode} {corner}", ours, None, f"not compared: {source}"))
        else:
            comparisons.append((f"{label} {mode} {corner}", ours, theirs, source))

    # TEXT REPORT
    timer = base["facts"]["timer"][0]
    lines = [f"Worst paths of {run}", ""]
    lines.append(f"Read layout/final.v with parasitics/SS.spef and FF.spef, the Liberty files that "
                 f"timing/<mode>/<corner>/sta.tcl lists, and constraints/spinet_fft.func.sdc and .shift.sdc of "
                 f"{ROOT}. OpenSTA {timer}, one session per corner and mode, propagated clocks, on-chip variation "
                 f"with the SDC's derates, times in ps.")
    lines.append("Sessions: " + ", ".join(f"{mode} {corner} {session['seconds']} s"
                                          for (mode, corner), session in sessions.items()))
    lines.append("")
    lines.append("Worst slack against sign-off's reports (ps), which give 0.1 ps steps")
    for label, ours, theirs, source in comparisons:
        if theirs is None:
            lines.append(f"  {label:<15} {ours:+9.2f}   {source}")
        else:
            lines.append(f"  {label:<15} {ours:+9.2f}   sign-off {theirs:+8.1f}   "
                         f"difference {round(ours - theirs, 1) + 0.0:+.1f}   ({source})")
    lines.append("")
    lines.extend(f"  {check}" for check in checks)
    lines.append("")
    lines.append("Latencies are the clock arrival at the launching and capturing clock pins less the clock edge, and "
                 "a path under a set_max_delay -ignore_clock_latency bound counts none. CRPR is the pessimism "
                 "removed. Cell delay counts the launching register's clock to output and, from a pin, the SDC's "
                 "driving cell. An SRAM's access time has its own column. Check is the library setup or hold time.")
    lines.append("")
    for title, _, paths in sets:
        lines.extend(text_table(title, paths))
    lines.append(f"{CORE_CLOCK} tree at SS")
    lines.append("=" * len(lines[-1]))
    lines.extend(tree_text(tree))
    lines.append(f"flops by cells from the pin: {histogram(tree['stages'])}")
    lines.append(f"flops by trunk stages: {histogram(tree['trunk'])}")
    lines.append(f"flops by clock gates: {histogram(tree['gates'])}")
    lines.append(f"trunk: {' '.join(f'{name} ({cell})' for name, cell in tree['trunk_cells'])}")
    lines.append("")
    (out / "worst_paths.txt").write_text("\n".join(lines))

    # RST TABLES
    rst = []
    for title, kind, paths in sets:
        rst.extend(rst_table(title, paths, kind))
    rst.append("Clock tree")
    rst.append("-" * len(rst[-1]))
    rst.append("")
    for paragraph in tree_text(tree, rst_literal):
        rst.extend(textwrap.wrap(paragraph, 78))
        rst.append("")
    (out / "worst_paths_tables.rst").write_text("\n".join(rst))

    # SUMMARY
    print(f"worst paths of {run}")
    for label, ours, theirs, source in comparisons:
        if theirs is None:
            print(f"  {label:<15} {ours:+9.2f} ps  ({source})")
        else:
            print(f"  {label:<15} {ours:+9.2f} ps  sign-off {theirs:+.1f}  "
                  f"difference {round(ours - theirs, 1) + 0.0:+.1f}")
    for label, path in crossings.items():
        print(f"  {label:<24} {path.slack:+9.2f} ps  {path.start} -> {path.end}")
    low, mean, high = tree["latency"]
    print(f"  {CORE_CLOCK} insertion delay {low:.1f} / {mean:.1f} / {high:.1f} ps, "
          f"{counter_range(tree['stages'])} cells, {counter_range(tree['trunk'])} trunk stages")
    for check in checks:
        print(f"  {check}")
    print(f"  wrote {shown / 'worst_paths.txt'} and {shown / 'worst_paths_tables.rst'} in {time.time() - began:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
