import argparse
import collections
import fnmatch
import sys

from netlist import NetlistError, read_instances

# ADMITTED CLASSES
# Cells that one named stage may still place: the masters and instance names of the class, the
# pattern of the dont-use list that it lifts for them, the stage and the reason. A cell stays barred
# while any other pattern bars it.
ADMITTED = [
    ("*_ASAP7_75t_SRAM", "*", "*_ASAP7_75t_SRAM", "threshold swaps",
     "flops with setup slack before the tree's hold repair, and any cell with slack to spare in leakage "
     "recovery on the routed database, footprint for footprint"),
    ("HB[1234]xp67_ASAP7_75t_*", "input_delay_*", "*xp*_ASAP7*", "delay cells",
     "delay cells pad the hold of each west data port register in the tree stage, in place of a chain of "
     "buffers that runs with the input data at idle"),
    ("HB[1234]xp67_ASAP7_75t_*", "active_delay_*", "*xp*_ASAP7*", "delay cells",
     "delay cells pad the hold of each active slot register in the tree stage, in place of a chain of "
     "buffers on its path from the shadow and preload registers"),
]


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
    for _, _, lifted, _, _ in ADMITTED:
        if lifted not in args.dont_use:
            fail("admitted class lifts %s, which is not on the dont-use list" % lifted)
    try:
        _, instances = read_instances(args.netlist)
    except NetlistError as error:
        fail(str(error))
    if not instances:
        fail("%s holds no cells" % args.netlist)

    masters = collections.Counter(master for master, _, _ in instances)
    verdicts = collections.Counter()
    for master, name, _ in instances:
        patterns = [pattern for pattern in args.dont_use if fnmatch.fnmatchcase(master, pattern)]
        if not patterns:
            continue
        classes = [row for row in ADMITTED
                   if fnmatch.fnmatchcase(master, row[0]) and fnmatch.fnmatchcase(name, row[1])]
        lifted = {row[2] for row in classes}
        barring = [pattern for pattern in patterns if pattern not in lifted]
        stages = ", ".join(row[3] for row in classes if row[2] in patterns)
        verdicts[(not barring, master, tuple(barring or patterns), stages)] += 1
    listed = [(admitted, master, count, list(patterns), stages)
              for (admitted, master, patterns, stages), count in verdicts.items()]

    print("%-32s %7s  %s" % ("master", "cells", "verdict"))
    barred_cells = admitted_cells = 0
    barred_masters = []
    for admitted, master, count, patterns, stages in sorted(listed, key=lambda row: (row[0], -row[2], row[1])):
        if admitted:
            print("%-32s %7d  admitted for %s (%s)" % (master, count, stages, " ".join(patterns)))
            admitted_cells += count
        else:
            print("%-32s %7d  barred by %s" % (master, count, " ".join(patterns)))
            barred_cells += count
            barred_masters.append(master)
    for pattern, instance, lifted, stage, reason in ADMITTED:
        print("Admitted %s named %s past %s for %s: %s" % (pattern, instance, lifted, stage, reason))
    print("%d cells of %d masters, %d cells off the list" % (len(instances), len(masters),
                                                                len(instances) - barred_cells - admitted_cells))

    if barred_cells:
        fail("%d barred %s of %d %s: %s" % (barred_cells, "cell" if barred_cells == 1 else "cells", len(barred_masters),
                                           "master" if len(barred_masters) == 1 else "masters", ", ".join(barred_masters)))
    print("CELL CHECK PASS: no barred cell among %d, %d in admitted classes" % (len(instances), admitted_cells))


if __name__ == "__main__":
    main()
