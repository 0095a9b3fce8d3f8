import argparse
import collections
import fnmatch
import sys

from netlist import NetlistError, read_instances

# ADMITTED CLASSES
# Patterns of the dont-use list that one named stage may still place, with the reason.
ADMITTED = {
    "*_ASAP7_75t_SRAM": (
        "leakage recovery",
        "swaps cells with slack to spare into the SRAM flavour on the routed database, footprint for footprint",
    ),
}


def fail(message):
    print("CELL CHECK FAIL: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--dont-use", nargs="*", default=[])
    args = parser.parse_args()

    if not args.dont_use:
        fail("the dont-use list is empty")
    for pattern in ADMITTED:
        if pattern not in args.dont_use:
            fail("admitted class %s is not on the dont-use list" % pattern)
    try:
        _, instances = read_instances(args.netlist)
    except NetlistError as error:
        fail(str(error))
    if not instances:
        fail("%s holds no cells" % args.netlist)

    masters = collections.Counter(master for master, _, _ in instances)
    listed = []
    for master, count in masters.items():
        patterns = [pattern for pattern in args.dont_use if fnmatch.fnmatchcase(master, pattern)]
        if patterns:
            barring = [pattern for pattern in patterns if pattern not in ADMITTED]
            listed.append((not barring, master, count, barring or patterns))

    print("%-32s %7s  %s" % ("master", "cells", "verdict"))
    barred_cells = admitted_cells = 0
    barred_masters = []
    for admitted, master, count, patterns in sorted(listed, key=lambda row: (row[0], -row[2], row[1])):
        if admitted:
            stage = ADMITTED[patterns[0]][0]
            print("%-32s %7d  admitted for %s (%s)" % (master, count, stage, " ".join(patterns)))
            admitted_cells += count
        else:
            print("%-32s %7d  barred by %s" % (master, count, " ".join(patterns)))
            barred_cells += count
            barred_masters.append(master)
    for pattern, (stage, reason) in ADMITTED.items():
        print("Admitted %s: %s %s" % (pattern, stage, reason))
    print("%d cells of %d masters, %d cells off the list" % (len(instances), len(masters),
                                                                len(instances) - barred_cells - admitted_cells))

    if barred_cells:
        fail("%d barred %s of %d %s: %s" % (barred_cells, "cell" if barred_cells == 1 else "cells", len(barred_masters),
                                           "master" if len(barred_masters) == 1 else "masters", ", ".join(barred_masters)))
    print("CELL CHECK PASS: no barred cell among %d, %d in admitted classes" % (len(instances), admitted_cells))


if __name__ == "__main__":
    main()
