import argparse
import collections
import os
import re
import sys

from netlist import NetlistError, read_instances

# The hold repair's cells, and the delay cells that the tree stage puts ahead of the west data port
# registers and the active slot registers in their place.
HOLD_CELL = re.compile(r"^(hold[0-9]+|input_delay_.*|active_delay_.*)$")
DELAY_CELL = re.compile(r"^(input|active)_delay_")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLASSES = [
    ("sram", "SRAM input pins"),
    ("scan", "scan links alone (SI, lockup latches)"),
    ("data", "functional register D pins"),
    ("both", "register D and SI both"),
    ("other", "other"),
]


def read_macros(paths):
    """Return {macro: (class, {pin: direction})} from LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                macros[macro] = ["CORE", {}]
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro][0] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro][1][pin] = words[1]
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = pin = None
    return macros


def load_kind(master, instance, pin, macros):
    if macros[master][0] == "BLOCK":
        return "sram"
    if REGISTER.match(master):
        # A lockup latch stands on the scan path alone, so its D pin counts as a scan link.
        if pin == "SI" or (pin == "D" and instance.startswith("scan_lockup_")):
            return "scan"
        if pin == "D":
            return "data"
    return "other"


def hold_class(kinds):
    if kinds == {"sram"}:
        return "sram"
    if kinds == {"scan"}:
        return "scan"
    if kinds == {"data"}:
        return "data"
    if kinds == {"data", "scan"}:
        return "both"
    return "other"


def register_group(instance):
    return re.sub(r"\[[0-9]+\]|\$_.*$", "", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--groups", type=int, default=10)
    args = parser.parse_args()

    try:
        module, instances = read_instances(args.netlist)
        macros = read_macros(args.lef)
    except (NetlistError, OSError) as error:
        sys.exit("HOLD REPORT FAIL: %s" % error)
    if not instances:
        sys.exit("HOLD REPORT FAIL: %s holds no cells" % args.netlist)

    # CONNECTIVITY
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, pins in instances:
        if master not in macros:
            sys.exit("HOLD REPORT FAIL: no LEF macro for %s of %s" % (master, name))
        directions = macros[master][1]
        for pin, net in pins.items():
            if pin not in directions:
                sys.exit("HOLD REPORT FAIL: %s has no pin %s in the LEF (%s)" % (master, pin, name))
            if not net:
                continue
            if directions[pin] == "OUTPUT":
                outputs[name] = net
            elif directions[pin] == "INPUT":
                loads[net].append((master, name, pin))

    # REAL LOADS
    # Chains of hold cells are followed to the pins behind them. Hold repair often puts its cells
    # ahead of an inverter or a buffer, so these are passed through as well. Every cell of a chain
    # takes the class of all that the chain drives from that cell on.
    hold_cells = [name for _, name, _ in instances if HOLD_CELL.match(name)]
    endpoints_of = {}

    def endpoints(name):
        if name not in endpoints_of:
            endpoints_of[name] = set()
            found = set()
            for master, load, pin in loads.get(outputs.get(name), []):
                if HOLD_CELL.match(load) or REPEATER.match(master):
                    found |= endpoints(load)
                else:
                    found.add((master, load, pin))
            endpoints_of[name] = found
        return endpoints_of[name]

    sys.setrecursionlimit(max(10000, 4 * len(hold_cells)))
    cells = collections.Counter()
    ends = collections.defaultdict(set)
    groups = collections.defaultdict(lambda: [set(), 0])
    for name in hold_cells:
        found = endpoints(name)
        kind = hold_class({load_kind(master, load, pin, macros) for master, load, pin in found}) if found else "other"
        cells[kind] += 1
        ends[kind] |= {(load, pin) for _, load, pin in found}
        if kind == "data":
            for group in {register_group(load) for _, load, _ in found}:
                groups[group][1] += 1
            for _, load, _ in found:
                groups[register_group(load)][0].add(load)

    # TABLE
    lines = ["Hold-fix cells of %s (%s) by what they protect" % (module, args.netlist), ""]
    lines.append("%-36s %7s %10s" % ("class", "cells", "endpoints"))
    for kind, title in CLASSES:
        lines.append("%-36s %7d %10d" % (title, cells[kind], len(ends[kind])))
    lines.append("%-36s %7d %10d" % ("all", len(hold_cells), len(set().union(*ends.values()))))
    delays = [name for name in hold_cells if DELAY_CELL.match(name)]
    lines.append("%-36s %7d" % ("of which delay cells", len(delays)))
    lines += ["", "Functional register groups, indices stripped, most hold cells first", ""]
    lines.append("%-64s %7s %10s" % ("group", "cells", "registers"))
    ranked = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
    for group, (registers, count) in ranked[:args.groups]:
        lines.append("%-64s %7d %10d" % (group, count, len(registers)))
    if len(ranked) > args.groups:
        rest = ranked[args.groups:]
        lines.append("%-64s %7d %10d" % ("%d more groups" % len(rest), sum(item[1][1] for item in rest),
                                           sum(len(item[1][0]) for item in rest)))

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    open(args.output, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
