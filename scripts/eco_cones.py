#!/usr/bin/env python3
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"ICG")


def fail(message):
    print(f"eco cones: {message}", file=sys.stderr)
    sys.exit(1)


# Names carry brackets, so * is the only wildcard.
def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def unescape(name):
    return name.strip().lstrip("\\").strip()


# LIBRARY
def read_lefs(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, blocks


# NETLIST
def bus_width(directions, master, pin):
    return len([name for name in directions.get(master, {}) if name.startswith(pin + "[")])


def read_netlist(path, directions):
    text = open(path).read()
    body = re.search(r"^\s*module\s+(\w+)\b.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path} has no module")
    ports = {}
    cells = {}
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, msb, lsb, name = declaration.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("assign"):
            fail(f"assign statements are not handled: {statement[:80]}")
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) == "wire":
            continue
        master, name, body_text = instance.group(1), unescape(instance.group(2)), instance.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body_text):
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                width = bus_width(directions, master, pin)
                if width != len(bits):
                    fail(f"{name}: {pin} has {len(bits)} bits, the library {width}")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        cells[name] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of changed registers in a patched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--frozen", required=True, help="registers of the frozen layout, one a line")
    parser.add_argument("--changed", nargs="*", default=[], help="existing registers whose next state changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, blocks = read_lefs(args.lef)
    ports, cells = read_netlist(args.netlist, directions)
    for name, (master, _) in cells.items():
        if master not in directions:
            fail(f"{name}: no LEF for {master}")

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in drivers:
                    fail(f"{net} has two drivers")
                drivers[net] = (name, pin)

    def is_register(master):
        return SEQUENTIAL.match(master) is not None

    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    frozen = {line.strip() for line in open(args.frozen) if line.strip()}
    new = sorted(registers - frozen)
    lost = sorted(frozen - registers)
    if lost:
        fail(f"{len(lost)} registers of the frozen layout are missing, e.g. {lost[:5]}")
    changed = sorted(name for name in registers & frozen
                     if any(matches(name, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(matches(name, pattern) for name in changed):
            fail(f"{pattern} names no register of both netlists")

    # CONES
    gates = {}
    boundaries = {}
    pending = []
    for name in new + changed:
        pending.append(cells[name][1]["D"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if ports.get(net) != "input":
                fail(f"{net} has no driver")
            boundaries[net] = ("port", net)
            continue
        inst, pin = drivers[net]
        master, pins = cells[inst]
        if is_register(master) or master in blocks:
            boundaries[net] = ("register" if is_register(master) else "macro", inst, pin)
            continue
        if CLOCK_GATE.match(master):
            fail(f"cone reaches clock gate {inst}")
        gates[inst] = (master, pins)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)

    # CLOCKS OF NEW REGISTERS
    clocks = {}
    for name in new:
        net = cells[name][1]["CLK"]
        if ports.get(net) != "input":
            fail(f"{name} is clocked by {net}, not by a clock port")
        clocks[name] = net

    with open(args.out, "w") as out:
        out.write("# register NAME MASTER new|changed CLOCK D QN\n")
        out.write("# gate NAME MASTER PIN NET ...\n")
        out.write("# boundary NET register|macro INST PIN, or boundary NET port PORT\n")
        for name in new:
            master, pins = cells[name]
            out.write(f"register {name} {master} new {clocks[name]} {pins['D']} {pins['QN']}\n")
        for name in changed:
            master, pins = cells[name]
            out.write(f"register {name} {master} changed {pins['CLK']} {pins['D']} {pins['QN']}\n")
        for name in sorted(gates):
            master, pins = gates[name]
            connections = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
            out.write(f"gate {name} {master} {connections}\n")
        for net in sorted(boundaries):
            out.write(f"boundary {net} {' '.join(boundaries[net])}\n")

    kinds = {}
    for boundary in boundaries.values():
        kinds[boundary[0]] = kinds.get(boundary[0], 0) + 1
    print(f"eco cones: {len(new)} new and {len(changed)} changed registers, {len(gates)} gates, "
          f"boundaries {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")


if __name__ == "__main__":
    main()
