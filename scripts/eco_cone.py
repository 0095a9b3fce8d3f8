#!/usr/bin/env python3
"""Logic cones behind the changed compare points of a netlist: their size, or the cones alone as a netlist."""
import argparse
import collections
import re
import sys

from netlist import NetlistError, read_instances

# Cones end at registers, latches, clock gates and the SRAMs, and at the ports.
BOUNDARY = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
NEXT_STATE = " next state"


def fail(message):
    sys.exit(f"ECO CONE FAIL: {message}")


def read_points(path):
    points = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not points:
        fail(f"no changed points in {path}")
    return points


def trace(path, points):
    """The cells of the cones and the signals where they start, by the name of their boundary."""
    try:
        _, instances = read_instances(path)
    except NetlistError as error:
        fail(str(error))
    drivers = {}
    by_name = {}
    for master, name, pins in instances:
        by_name[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (name, pin)
    ends = {}
    for point in points:
        if point.endswith(NEXT_STATE):
            register = point[:-len(NEXT_STATE)]
            if register not in by_name:
                fail(f"{path} has no register {register}")
            ends[f"{register}/D"] = by_name[register][1]["D"]
        else:
            ends[point] = point
    cells = {}
    starts = {}
    nets = list(ends.values())
    while nets:
        net = nets.pop()
        if net in starts:
            continue
        driver = drivers.get(net)
        if driver is None:
            starts[net] = net
            continue
        name, pin = driver
        master, pins = by_name[name]
        if BOUNDARY.match(master):
            starts[net] = f"{name}/{pin}"
            continue
        if name in cells:
            continue
        cells[name] = (master, pins)
        nets.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return cells, starts, ends


def size(arguments):
    points = read_points(arguments.points)
    before, _, _ = trace(arguments.before, points)
    after, _, _ = trace(arguments.after, points)
    print(f"cone of {len(points)} changed points: {len(before)} cells before, {len(after)} after")
    counts = collections.Counter(master for master, _ in before.values())
    new_counts = collections.Counter(master for master, _ in after.values())
    print(f"{'master':28s} {'before':>6s} {'after':>6s}")
    for master in sorted(set(counts) | set(new_counts)):
        print(f"{master:28s} {counts[master]:6d} {new_counts[master]:6d}")


def port_name(signal):
    return re.sub(r"[^A-Za-z0-9]", "_", signal)


def extract(arguments):
    """The cones as a module of their own, whose ports are named by the signals where the cones start
    and end, so that the cones of two netlists can be compared alone."""
    points = read_points(arguments.points)
    cells, starts, ends = trace(arguments.netlist, points)
    names = {}
    for signal in list(starts.values()) + list(ends):
        name = port_name(signal)
        if names.setdefault(name, signal) != signal:
            fail(f"{signal} and {names[name]} share the port name {name}")
    wires = {}

    def wire(net):
        if re.fullmatch(r"1'b[01]", net):
            return net
        return wires.setdefault(net, f"n{len(wires)}")

    lines = [f"module {arguments.module} ("]
    ports = [port_name(signal) for signal in sorted(set(starts.values()))] + [port_name(end) for end in sorted(ends)]
    lines.append("  " + ",\n  ".join(ports))
    lines.append(");")
    for signal in sorted(set(starts.values())):
        lines.append(f"  input {port_name(signal)};")
    for end in sorted(ends):
        lines.append(f"  output {port_name(end)};")
    body = []
    for name in sorted(cells):
        master, pins = cells[name]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} cell{len(body)} ({connections});")
    for net, signal in sorted(starts.items()):
        body.append(f"  assign {wire(net)} = {port_name(signal)};")
    for end, net in sorted(ends.items()):
        body.append(f"  assign {port_name(end)} = {wire(net)};")
    lines.extend(f"  wire {name};" for name in sorted(set(wires.values())))
    lines.extend(body)
    lines.append("endmodule")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"{len(cells)} cells, {len(set(starts.values()))} inputs and {len(ends)} outputs in {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("size", help="cells of the cones before and after, by master")
    command.add_argument("points", help="the listing of changed points")
    command.add_argument("before")
    command.add_argument("after")
    command.set_defaults(run=size)
    command = commands.add_parser("extract", help="the cones of one netlist as a module")
    command.add_argument("points")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--module", default="cones")
    command.set_defaults(run=extract)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
