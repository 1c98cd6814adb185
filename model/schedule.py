import argparse
import sys
from collections import defaultdict

import spinet_model as model

SHOWN = 5                      # examples printed for each failed check
LINE_ORDERS = ("spec", "natural", "repeat")


class Phase:
    def __init__(self, name, reads_expected, writes_expected):
        self.name = name
        self.expected = (reads_expected, writes_expected)
        self.accesses = defaultdict(list)          # (cycle, resource) -> labels
        self.words = defaultdict(lambda: [0, 0])   # (bank, word) -> [reads, writes]
        self.failures = defaultdict(list)          # check -> messages
        self.reads = self.writes = 0
        self.last_cycle = -1

    def access(self, cycle, resource, write, label, word=None):
        self.accesses[(cycle, resource)].append(label)
        self.last_cycle = max(self.last_cycle, cycle)
        if write:
            self.writes += 1
        else:
            self.reads += 1
        if word is not None:
            self.words[(resource, word)][1 if write else 0] += 1

    def bank_access(self, cycle, location, write, label, hashes):
        bank = model.bank_of(*location, hashes=hashes)
        self.access(cycle, f"bank{bank}", write, label, model.word_of(*location))

    def fail(self, check, message):
        self.failures[check].append(message)

    def check(self):
        collisions = sorted(key for key, labels in self.accesses.items() if len(labels) > 1)
        for cycle, resource in collisions:
            labels = " and ".join(self.accesses[(cycle, resource)])
            self.fail("collision", f"cycle {cycle} {resource}: {labels}")
        colliding_cycles = len({cycle for cycle, _ in collisions})
        for bank in range(8):
            for word in range(2048):
                counts = tuple(self.words.get((f"bank{bank}", word), (0, 0)))
                if counts != self.expected:
                    self.fail("coverage", f"bank{bank} word {word}: read {counts[0]} and written {counts[1]} times,"
                              f" expected {self.expected[0]} and {self.expected[1]}")
        return colliding_cycles


def describe(location):
    return "({}, {}, {})".format(*location)


# LOAD AND UNLOAD

def stream_phase(name, hashes):
    unload = name == "unload"
    phase = Phase(name, 1 if unload else 0, 0 if unload else 1)
    for beat in range(4096):
        y, z = (beat >> 2) % 32, beat >> 7
        for m in range(4):
            location = (4 * (beat % 4) + m, y, z)
            phase.bank_access(beat, location, not unload, f"{'read' if unload else 'write'} beat {beat} {describe(location)}",
                              hashes)
    return phase


# FFT PASSES

def line_elements(axis, lanes, slot, lane, hashes, order):
    if order == "repeat":
        lane = 0
    if order != "natural":
        return model.fft_line_elements(axis, lanes, slot, lane, hashes)
    low = (lanes * slot + lane) % 8
    group = (lanes * slot) // 8
    if axis == "x":
        return [(n, (group % 4) * 8 + low, group >> 2) for n in range(16)]
    if axis == "y":
        return [((group % 2) * 8 + low, n, group >> 1) for n in range(32)]
    return [((group % 2) * 8 + low, group >> 1, n) for n in range(32)]


def fft_phase(name, lanes, hashes, order):
    axis = name[-1]
    points = 16 if axis == "x" else 32
    delay = model.FFT_LATENCY[points]
    phase = Phase(name, 1, 1)
    for slot in range(model.fft_slots(points, lanes)):
        for lane in range(lanes):
            try:
                elements = line_elements(axis, lanes, slot, lane, hashes, order)
            except ValueError as error:
                phase.fail("line", f"slot {slot} lane {lane}: {error}")
                continue
            for n, location in enumerate(elements):
                cycle = slot * points + n
                phase.bank_access(cycle, location, False, f"read lane {lane} {describe(location)}", hashes)
                phase.bank_access(cycle + delay, location, True, f"write lane {lane} {describe(location)}", hashes)
    expected_end = model.fft_slots(points, lanes) * points + delay - 1
    if phase.last_cycle != expected_end:
        phase.fail("length", f"last access in cycle {phase.last_cycle}, expected {expected_end}")
    return phase


# FUSED PASS

def fused_phase(lanes, hashes, write_delay):
    phase = Phase("fused", 1, 1)
    for index, item in enumerate(model.fused_items()):
        read, write = model.fused_cycles(index, lanes, write_delay)
        lane = index % lanes
        address = model.table_address(*item)
        infl = "infl0" if address < 2048 else "infl1"
        phase.access(read, infl, False, f"read G of item {index} {describe(item)}")
        if model.is_self_mirrored(*item):
            phase.bank_access(read, item, False, f"read A of item {index} {describe(item)} (lane {lane})", hashes)
            phase.bank_access(write, item, True, f"write Z1 of item {index} {describe(item)} (lane {lane})", hashes)
            continue
        image = model.mirror(*item)
        if model.bank_of(*item, hashes=hashes) == model.bank_of(*image, hashes=hashes):
            phase.fail("mirror", f"cycle {read} bank{model.bank_of(*item, hashes=hashes)}: item {index}"
                       f" {describe(item)} and its mirror {describe(image)} share the bank")
        for part, location in (("A", item), ("B", image)):
            phase.bank_access(read, location, False, f"read {part} of item {index} {describe(item)} (lane {lane})",
                              hashes)
        for part, location in (("Z1", item), ("Z2", image)):
            phase.bank_access(write, location, True, f"write {part} of item {index} {describe(item)} (lane {lane})",
                              hashes)
    return phase


# ENUMERATION

def enumerate_lanes(lanes, hashes, order, write_delay):
    phases = [stream_phase("load", hashes)]
    phases += [fft_phase(name, lanes, hashes, order) for name in ("x", "y", "z")]
    phases.append(fused_phase(lanes, hashes, write_delay))
    phases += [fft_phase(name, lanes, hashes, order) for name in ("inverse z", "inverse y", "inverse x")]
    phases.append(stream_phase("unload", hashes))
    return phases


def report(lanes, phases):
    failed = False
    total = 0
    for phase in phases:
        colliding_cycles = phase.check()
        cycles = phase.last_cycle + 1
        total += cycles
        status = "FAIL" if phase.failures else "ok"
        print(f"LANES={lanes} {phase.name:<10} {phase.reads:>6} reads {phase.writes:>6} writes {cycles:>6} cycles  {status}")
        for check, messages in phase.failures.items():
            failed = True
            for message in messages[:SHOWN]:
                print(f"  FAIL LANES={lanes} {phase.name} {check}: {message}")
            if check == "collision":
                print(f"  FAIL LANES={lanes} {phase.name}: {colliding_cycles} of {cycles} cycles access a resource twice")
            elif len(messages) > SHOWN:
                print(f"  FAIL LANES={lanes} {phase.name} {check}: {len(messages)} failures in all")
    print(f"LANES={lanes} phases take {total} cycles: {'FAIL' if failed else 'PASS'}")
    return failed


def parse_hash(text):
    axis, _, values = text.partition("=")
    if axis not in ("x", "y", "z"):
        raise argparse.ArgumentTypeError("the axis is x, y or z")
    table = tuple(int(v) for v in values.split(","))
    if len(table) != (16 if axis == "x" else 32) or not all(0 <= v < 8 for v in table):
        raise argparse.ArgumentTypeError(f"hash table {axis} needs {16 if axis == 'x' else 32} values in 0 to 7")
    return axis, table


def main(argv=None):
    parser = argparse.ArgumentParser(description="Enumerate every bank access of a convolution and check the schedule.")
    parser.add_argument("--lanes", type=int, nargs="+", choices=(2, 4), default=[2, 4])
    parser.add_argument("--hash", type=parse_hash, action="append", default=[], metavar="AXIS=V0,V1,...",
                        help="substitute the hash table of one axis")
    parser.add_argument("--line-order", choices=LINE_ORDERS, default="spec",
                        help="natural takes the line with hash C as the C-th of its group, repeat gives every lane"
                        " the line of lane 0")
    parser.add_argument("--fused-write-delay", type=int, default=model.FUSED_WRITE_DELAY)
    args = parser.parse_args(argv)

    tables = dict(zip("xyz", model.HASHES))
    tables.update(dict(args.hash))
    hashes = (tables["x"], tables["y"], tables["z"])
    failed = False
    for lanes in args.lanes:
        phases = enumerate_lanes(lanes, hashes, args.line_order, args.fused_write_delay)
        failed |= report(lanes, phases)
    print("schedule check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
