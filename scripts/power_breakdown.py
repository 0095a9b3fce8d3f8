import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = ("clk", "hclk")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# UNITS
# The first levels of the hierarchy that name a unit of the plan.
UNITS = (
    (r"g_lane\[(\d)\]\.u_lane\.u_ingest\.", "lane {} ingest"),
    (r"g_lane\[(\d)\]\.u_lane\.u_link_array\.", "lane {} link array"),
    (r"g_lane\[(\d)\]\.u_lane\.", "lane {} other"),
    (r"u_neutral_met\.g_residual\[(\d)\]\.", "lane {} residual"),
    (r"u_neutral_met\.g_charged\[(\d)\]\.", "lane {} charged projection"),
    (r"u_neutral_met\.u_neutral_scheduler\.", "neutral scheduler"),
    (r"u_neutral_met\.u_neutral_projection\.", "neutral projection"),
    (r"u_neutral_met\.u_met_close\.", "MET close"),
    (r"u_neutral_met\.", "neutral and MET other"),
    (r"u_frame_control\.", "frame control"),
    (r"u_control\.", "control and crossings"),
    (r"u_sram_banks\.", "SRAM wrapper"),
    (r"u_reset_sync\.", "reset synchronizer"),
)


def unit_of(name):
    name = name.lstrip("\\")
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


# NETLIST
# A flat structural netlist: one instance per statement, pins connected by name.
def read_netlist(path):
    cells = {}
    statement = ""
    with open(path) as handle:
        for line in handle:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = INSTANCE.match(statement.replace("\n", " "))
            statement = ""
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        sys.exit("%s: no instances read" % path)
    return cells


OUTPUTS = ("Y", "GCLK", "QN", "Q")
CLOCK_INPUTS = {"BUF": "A", "INV": "A", "HB": "A", "ICG": "CLK"}


def clock_classes(cells):
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net.lstrip("\\")].append((name, pin))

    # Walk each tree from its port. A buffer keeps the class of the level it stands on, a gate
    # opens the part below it.
    classes = {}
    below = {}
    for port in CLOCK_PORTS:
        stack = [(port, "port", False)]
        while stack:
            net, above, gated = stack.pop()
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                kind = next((prefix for prefix in CLOCK_INPUTS if master.startswith(prefix)), None)
                if kind and pin == CLOCK_INPUTS[kind]:
                    if kind == "ICG":
                        level = "leaf clock gates" if port == "clk" else "bus clock gates"
                        opened = True
                    elif port == "hclk":
                        level = "bus clock tree"
                        opened = gated
                    elif name == "clock_trunk_buffer" or name.startswith("clock_h"):
                        level = "trunk and H-tree"
                        opened = False
                    elif name.startswith("clock_gates_"):
                        level = "gate group buffers"
                        opened = False
                    elif name.startswith("clock_ungated_"):
                        level = "ungated tree"
                        opened = False
                    elif name.startswith("clock_sram_"):
                        level = "SRAM clock buffers"
                        opened = False
                    elif gated:
                        level = "tree below gates"
                        opened = True
                    else:
                        level = "ungated tree"
                        opened = False
                    classes[name] = level
                    output = pins.get("GCLK" if kind == "ICG" else "Y")
                    if output:
                        stack.append((output.lstrip("\\"), level, opened))
                elif pin in ("CLK", "clk"):
                    below[name] = gated
    return classes, below


def classify(name, master, classes, below):
    if name.startswith("spare_"):
        return "spare cells"
    if name in classes:
        return classes[name]
    if name in below:
        if master.startswith("fakeram"):
            return "SRAM"
        return "gated flops" if below[name] else "ungated flops"
    # The delay cells that the tree stage puts at the D pins of the west data port registers and the
    # active slot registers pad hold, as the repair's hold buffers do.
    if name.startswith(("hold", "input_delay_", "active_delay_")):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


SHARED = ("trunk and H-tree", "gate group buffers", "SRAM clock buffers")


def owner(name, master, pins, cells, drivers, level):
    if level in SHARED or name.startswith("clock_ungated_"):
        return "clock distribution"
    if level == "spare cells":
        return level
    unit = unit_of(name)
    if unit:
        return unit

    # A cell the layout added belongs to the unit of the cells on its output net, else its input net.
    for pin in ("Y", "GCLK", "A"):
        net = pins.get(pin)
        if not net:
            continue
        for other in drivers.get(net.lstrip("\\"), []):
            unit = unit_of(other)
            if unit:
                return unit
    return "layout, no unit"


def read_power(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("[")
    if start < 0:
        sys.exit("%s: no instance table" % path)
    # The timer escapes the brackets of bus names, which JSON does not allow.
    text = re.sub(r'\\([^"\\/bfnrtu])', r"\1", text[start:text.rfind("]") + 1])
    rows = json.loads(text)
    power = {}
    for row in rows:
        values = [row[key] for key in ("internal", "switching", "leakage", "total")]
        power[row["name"].replace("\\", "")] = values
    if not power:
        sys.exit("%s: no instances" % path)
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--workload", action="append", required=True, help="NAME=instances.json")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    classes, below = clock_classes(cells)
    if not any(level == "trunk and H-tree" for level in classes.values()):
        sys.exit("no clock tree found under port clk")

    neighbours = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for net in pins.values():
            neighbours[net.lstrip("\\")].append(name)

    groups = {}
    for name, (master, pins) in cells.items():
        level = classify(name, master, classes, below)
        groups[name] = (owner(name, master, pins, cells, neighbours, level), level)

    workloads = []
    for entry in args.workload:
        label, path = entry.split("=", 1)
        power = read_power(path)
        missing = [name for name in groups if name not in power and not groups[name][1] == "physical"]
        if len(missing) > 0.01 * len(groups):
            sys.exit("%s: %d instances of the netlist have no power row" % (path, len(missing)))
        workloads.append((label, power))

    def table(title, key):
        lines = [title, ""]
        header = "%-34s" % ""
        for label, _ in workloads:
            header += " %9s %9s %9s" % (label[:9], "switch", "leak")
        lines.append(header)
        sums = {}
        for label, power in workloads:
            for name, group in groups.items():
                if group[1] == "SRAM":
                    continue
                values = power.get(name)
                if values is None:
                    continue
                row = sums.setdefault(key(group), {}).setdefault(label, [0.0, 0.0, 0.0, 0.0])
                for index in range(4):
                    row[index] += values[index]
        first = workloads[-1][0]
        order = sorted(sums, key=lambda item: -sums[item].get(first, [0, 0, 0, 0])[3])
        totals = {label: [0.0, 0.0, 0.0, 0.0] for label, _ in workloads}
        for item in order:
            line = "%-34s" % (item if isinstance(item, str) else " / ".join(item))[:34]
            for label, _ in workloads:
                values = sums[item].get(label, [0.0, 0.0, 0.0, 0.0])
                line += " %9.4f %9.4f %9.4f" % (1e3 * values[3], 1e3 * values[1], 1e3 * values[2])
                totals[label] = [a + b for a, b in zip(totals[label], values)]
            lines.append(line)
        line = "%-34s" % "total"
        for label, _ in workloads:
            values = totals[label]
            line += " %9.4f %9.4f %9.4f" % (1e3 * values[3], 1e3 * values[1], 1e3 * values[2])
        lines.append(line)
        lines.append("")
        return lines, sums, order

    output = ["Standard-cell power by group, SRAMs left out, mW (total, switching, leakage; internal is the rest)", ""]
    by_unit, _, _ = table("By unit", lambda group: group[0])
    by_level, _, _ = table("By class (clock tree level, flops, logic)", lambda group: group[1])
    by_group, sums, order = table("By unit and class, largest %d at %s" % (args.top, workloads[-1][0]),
                                  lambda group: group)
    output += by_unit + by_level + by_group[:4 + args.top] + [""]
    counts = collections.Counter(group[1] for group in groups.values())
    output.append("Cells by class: " + ", ".join("%s %d" % item for item in sorted(counts.items())))
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("\n".join(output))


if __name__ == "__main__":
    main()
