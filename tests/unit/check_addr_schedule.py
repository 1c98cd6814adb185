import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import spinet_model as model  # noqa: E402

SHOWN = 5
KINDS = {0: "x", 1: "y", 2: "z", 3: "fused"}


def location_target(location):
    return model.bank_of(*location), model.word_of(*location)


# EXPECTED EVENTS
# Cycles are schedule cycles of the bank input registers. Lane and unit
# inputs arrive two cycles after the read, and the done pulse comes with the
# request of the last write.

def expected_fft(axis, lanes):
    points = 16 if axis == "x" else 32
    delay = model.FFT_LATENCY[points]
    slots = model.fft_slots(points, lanes)
    events = set()
    for slot in range(slots):
        for lane in range(lanes):
            for n, location in enumerate(model.fft_line_elements(axis, lanes, slot, lane)):
                bank, word = location_target(location)
                cycle = slot * points + n
                events.add(("R", cycle, lane, bank, word))
                events.add(("W", cycle + delay, lane, bank, word))
        for n in range(points):
            events.add(("L", slot * points + n + 2, int(n == 0)))
    events.add(("D", slots * points + delay - 1))
    return events


def expected_fused(lanes):
    events = set()
    last_write = 0
    for index, item in enumerate(model.fused_items()):
        read, write = model.fused_cycles(index, lanes)
        lane = index % lanes
        self_mirrored = model.is_self_mirrored(*item)
        bank, word = location_target(item)
        events.add(("R", read, 2 * lane, bank, word))
        events.add(("W", write, 2 * lane, bank, word))
        if not self_mirrored:
            bank, word = location_target(model.mirror(*item))
            events.add(("R", read, 2 * lane + 1, bank, word))
            events.add(("W", write, 2 * lane + 1, bank, word))
        address = model.table_address(*item)
        events.add(("I", read, address >> 11, address & 2047))
        events.add(("S", read + 2, lane, int(self_mirrored), item[0]))
        last_write = max(last_write, write)
    events.add(("D", last_write))
    return events


def expected_beats():
    events = set()
    for beat in range(4096):
        y, z = (beat >> 2) % 32, beat >> 7
        for m in range(4):
            bank, word = location_target((4 * (beat % 4) + m, y, z))
            events.add(("B", beat, m, bank, word))
            events.add(("U", beat, m, bank, word))
    return events


# LOGGED EVENTS

def read_log(path):
    lanes = None
    passes = defaultdict(list)
    beats = set()
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        tag, values = fields[0], [int(v) for v in fields[1:]]
        if tag == "LANES":
            lanes = values[0]
        elif tag == "PASS":
            current = KINDS[values[0]]
        elif tag in "BU":
            beats.add((tag, *values))
        else:
            passes[current].append((tag, *values))
    return lanes, passes, beats


def schedule_events(logged):
    """Moves logged cycles to schedule cycles, counted from the first read.

    Requests and the done pulse are logged a cycle before their bank input
    register cycle, lane and unit inputs in the cycle they are taken.
    """
    reads = [event[1] for event in logged if event[0] == "R"]
    if not reads:
        return set(), None
    first = min(reads)
    events = set()
    for tag, cycle, *values in logged:
        events.add((tag, cycle - first - (1 if tag in "LS" else 0), *values))
    return events, first


def compare(name, expected, got):
    missing = sorted(expected - got)
    extra = sorted(got - expected)
    if not missing and not extra:
        print(f"{name}: {len(expected)} events match")
        return True
    print(f"{name}: FAIL, {len(missing)} expected events missing and {len(extra)} unexpected")
    for event in missing[:SHOWN]:
        print(f"  missing {event}")
    for event in extra[:SHOWN]:
        print(f"  unexpected {event}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Compare the logged requests of spinet_addr with the model's schedule.")
    parser.add_argument("log", help="file written by addr_schedule_tb")
    args = parser.parse_args()

    lanes, passes, beats = read_log(args.log)
    if lanes is None or set(passes) != set(KINDS.values()):
        print(f"{args.log}: log incomplete, passes {sorted(passes)}")
        return 1

    passed = True
    for kind in KINDS.values():
        got, first = schedule_events(passes[kind])
        if first is None:
            print(f"LANES={lanes} {kind}: no read logged")
            passed = False
            continue
        expected = expected_fused(lanes) if kind == "fused" else expected_fft(kind, lanes)
        passed &= compare(f"LANES={lanes} {kind} pass (first read request {first} cycles after the start)",
                          expected, got)
    passed &= compare(f"LANES={lanes} load and unload beats", expected_beats(), beats)
    print("addr schedule check: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
