import argparse
import os
import sys
import time

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
LEAST_ANNOTATED = 0.98


def read_report(path):
    rows = {}
    annotated = None
    unannotated = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in GROUPS:
                try:
                    rows[fields[0]] = [float(value) for value in fields[1:5]]
                except ValueError:
                    sys.exit("%s: cannot read '%s'" % (path, line.rstrip()))
            elif len(fields) == 2 and fields[0] == "vcd" and fields[1].isdigit():
                annotated = int(fields[1])
            elif len(fields) == 2 and fields[0] == "unannotated" and fields[1].isdigit():
                unannotated = int(fields[1])
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        sys.exit("%s: no power row for %s" % (path, ", ".join(missing)))
    if annotated is None or unannotated is None:
        sys.exit("%s: no activity annotation summary" % path)

    # A trace that misses the netlist's pins would leave the default activity in the figures.
    share = annotated / max(annotated + unannotated, 1)
    if share < LEAST_ANNOTATED:
        sys.exit("%s: only %.1f%% of pins have activity from the trace" % (path, 100 * share))

    # Standard cells only, the SRAMs left out.
    cells = [total - macro for total, macro in zip(rows["Total"], rows["Macro"])]
    return [1e3 * value for value in cells], share


def written(path):
    if not os.path.exists(path):
        return ""
    return ", written %s" % time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--quarter", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--quarter-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--idle-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--full-limit", type=float, help="mW of standard-cell power at full load")
    parser.add_argument("--idle-leakage-limit", type=float, help="mW of standard-cell leakage at idle")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-copy", help="the copy that was simulated, whose date is given")
    parser.add_argument("--spef", default="")
    args = parser.parse_args()

    workloads = (("full load", args.full), ("quarter", args.quarter), ("idle", args.idle))
    powers = {}
    lines = [
        "Netlist %s%s" % (args.netlist, written(args.netlist_copy or args.netlist)),
        "Parasitics %s" % (args.spef or "none, wire load of the pins alone"),
        "Standard-cell power at %s, SRAMs left out (mW)" % args.corner,
        "",
    ]
    lines.append("%-10s %10s %10s %10s %10s %10s" % (("workload",) + COLUMNS + ("annotated",)))
    for name, path in workloads:
        power, share = read_report(path)
        powers[name] = power
        lines.append("%-10s %10.3f %10.3f %10.3f %10.3f %9.1f%%" % ((name,) + tuple(power) + (100 * share,)))

    full = powers["full load"][3]
    if full <= 0:
        sys.exit("full-load power is %g mW" % full)
    failed = []
    lines.append("")
    lines.append("%-10s %10s %10s" % ("ratio", "measured", "limit"))
    for name, limit in (("quarter", args.quarter_limit), ("idle", args.idle_limit)):
        ratio = 100 * powers[name][3] / full
        lines.append("%-10s %9.1f%% %9.1f%%" % (name, ratio, limit))
        if ratio > limit:
            failed.append("%s %.1f%% > %.1f%%" % (name, ratio, limit))
    bounds = (("full load", "full load", 3, args.full_limit), ("idle leakage", "idle", 2, args.idle_leakage_limit))
    if any(limit is not None for _, _, _, limit in bounds):
        lines.append("")
        lines.append("%-12s %8s %10s" % ("power", "measured", "limit"))
        for label, name, column, limit in bounds:
            if limit is None:
                continue
            value = powers[name][column]
            lines.append("%-12s %5.3f mW %7.3f mW" % (label, value, limit))
            if value > limit:
                failed.append("%s %.3f mW > %.3f mW" % (label, value, limit))
    lines.append("")
    if failed:
        lines.append("POWER CHECK FAIL: %s" % ", ".join(failed))
    else:
        lines.append("POWER CHECK PASS: quarter and idle within their shares of full load%s"
                     % (", power within its bounds" if any(limit is not None for _, _, _, limit in bounds) else ""))
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
