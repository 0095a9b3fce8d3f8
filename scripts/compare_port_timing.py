import argparse
import re
import sys
from collections import defaultdict

CLASSES = (
    ("west inputs", lambda base, direction: base.startswith("in_")),
    ("north inputs", lambda base, direction: base.startswith("pu_weight")),
    ("north outputs", lambda base, direction: base.startswith("pu_neutral")),
    ("east outputs", lambda base, direction: base.startswith("met_")),
    ("bus inputs", lambda base, direction: base.startswith("h") and direction == "input"),
    ("bus outputs", lambda base, direction: base.startswith("h") and direction == "output"),
    ("scan inputs", lambda base, direction: base == "scan_in"),
    ("scan outputs", lambda base, direction: base == "scan_out"),
    ("test controls", lambda base, direction: base in ("scan_en", "test_mode")),
    ("reset", lambda base, direction: base == "rst_n"),
)


def port_class(port, direction):
    base = port.split("[")[0]
    for name, test in CLASSES:
        if test(base, direction):
            return name
    return "other " + direction


def read_slacks(path, problems):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append("cannot read %s (%s)" % (path, error.strerror))
        return rows
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            port, direction, check, group, slack = fields
            rows[(port, check, group)] = (direction, float(slack))
        except ValueError:
            problems.append("%s:%d: cannot read '%s'" % (path, number, line))
    if not rows:
        problems.append("%s holds no port slack" % path)
    return rows


def read_reference(path, problems):
    spreads = {}
    try:
        text = open(path).read()
    except OSError as error:
        problems.append("cannot read %s (%s)" % (path, error.strerror))
        return spreads
    values = dict(((clock, edge), float(value)) for clock, edge, value in
                  re.findall(r"set budget_reference\((\w+),(late|early)\) (-?[0-9.]+)", text))
    for clock in ("clk", "hclk"):
        if (clock, "late") not in values or (clock, "early") not in values:
            problems.append("%s has no reference arrival of %s" % (path, clock))
        else:
            spreads[clock] = values[(clock, "late")] - values[(clock, "early")]
    return spreads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="name on the PASS or FAIL line")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "FLAT", "VIEW", "REFERENCE"))
    parser.add_argument("--optimism", type=float, help="ps the view may be optimistic by")
    parser.add_argument("--least-slack", type=float, help="ps of slack that every clocked port must keep in the view")
    parser.add_argument("--report", required=True)
    parser.add_argument("--note", default="", help="added to the PASS line")
    args = parser.parse_args()
    if args.optimism is None and args.least_slack is None:
        parser.error("give --optimism, --least-slack or both")

    problems = []
    lines = []
    bounds = []
    compared = 0
    for corner, flat_path, view_path, reference_path in args.corner:
        flat = read_slacks(flat_path, problems)
        view = read_slacks(view_path, problems)
        spreads = read_reference(reference_path, problems)
        for key in sorted(set(flat) - set(view)):
            problems.append("%s %s %s %s is timed flat but not in the view" % ((corner,) + key))
        for key in sorted(set(view) - set(flat)):
            problems.append("%s %s %s %s is timed in the view but not flat" % ((corner,) + key))

        # Differences, view minus flat: positive where the view is optimistic.
        classes = defaultdict(list)
        for key in sorted(set(flat) & set(view)):
            port, check, group = key
            direction, flat_slack = flat[key]
            view_slack = view[key][1]
            difference = view_slack - flat_slack
            if group == "bound":
                bounds.append("%-6s %-12s %-6s %10.2f %10.2f %10.2f" % (corner, port, check, flat_slack, view_slack,
                                                                         difference))
                continue
            compared += 1
            classes[(port_class(port, direction), check, group)].append((difference, port, view_slack))
            if args.optimism is not None:
                if difference > args.optimism:
                    problems.append("%s %s %s against %s: the view is %.2f ps optimistic" % (
                        corner, port, check, group, difference))
                if group not in spreads:
                    problems.append("%s: no reference spread for %s" % (corner, group))
                elif difference < -(spreads[group] + args.optimism):
                    problems.append("%s %s %s against %s: the view is %.2f ps pessimistic, beyond the %.2f ps "
                                    "spread of the reference" % (corner, port, check, group, -difference,
                                                                 spreads[group]))
            if args.least_slack is not None and view_slack < args.least_slack:
                problems.append("%s %s %s against %s: slack %.2f ps" % (corner, port, check, group, view_slack))

        for clock, spread in sorted(spreads.items()):
            lines.append("%s: reference register of %s from %.2f ps early to late" % (corner, clock, spread))
        lines.append("Slack in the view less flat slack, positive where the view is optimistic:")
        lines.append("%-6s %-14s %-6s %-5s %5s %12s %10s %12s" % ("corner", "ports", "check", "clock", "arcs",
                                                                 "largest, ps", "mean, ps", "worst slack"))
        order = {name: index for index, (name, test) in enumerate(CLASSES)}
        for (name, check, group), values in sorted(classes.items(),
                                                   key=lambda item: (order.get(item[0][0], len(order)), item[0])):
            largest = max(values, key=lambda value: abs(value[0]))
            mean = sum(value[0] for value in values) / len(values)
            worst = min(values, key=lambda value: value[2])
            lines.append("%-6s %-14s %-6s %-5s %5d %12.2f %10.2f %12.2f  (%s, %s)" % (
                corner, name, check, group, len(values), largest[0], mean, worst[2], largest[1], worst[1]))

    if bounds:
        lines.append("Paths under set_max_delay, which a Liberty arc can't carry, slack in ps:")
        lines.append("%-6s %-12s %-6s %10s %10s %10s" % ("corner", "port", "check", "flat", "view", "difference"))
        lines += bounds
    if not compared:
        problems.append("no port was compared")
    lines += ["  " + problem for problem in problems[:30]]

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    corners = " and ".join(corner[0] for corner in args.corner)
    if problems:
        print("%s FAIL: %s (%d findings in all, report %s)" % (args.check, problems[0], len(problems), args.report))
        sys.exit(1)
    limits = []
    if args.optimism is not None:
        limits.append("no more than %.1f ps optimistic nor beyond the reference spread pessimistic" % args.optimism)
    if args.least_slack is not None:
        limits.append("every slack at least %.1f ps" % args.least_slack)
    print("%s PASS: %s%d port arcs at %s, %s" % (args.check, args.note + ", " if args.note else "", compared, corners,
                                               " and ".join(limits)))


if __name__ == "__main__":
    main()
