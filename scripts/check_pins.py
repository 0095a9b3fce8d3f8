import argparse
import sys

from pin_table import PinError, read_table, signal_rows

FIELDS = ("direction", "layer", "x", "y", "width", "height")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("table")
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        pins = {row[0]: row for row in signal_rows(args.lef)}
    except PinError as error:
        print("PIN CHECK FAIL: %s" % error)
        return 1

    # MISSING PINS
    missing = sorted(set(table) - set(pins))
    extra = sorted(set(pins) - set(table))
    if missing:
        print("PIN CHECK FAIL: %s is missing from the LEF, %d of %d rows have no pin"
              % (missing[0], len(missing), len(table)))
    if extra:
        print("PIN CHECK FAIL: %s has no row in the table, %d of %d pins have none"
              % (extra[0], len(extra), len(pins)))

    # LAYER, SHAPE AND PLACE
    differing = []
    for name in sorted(set(table) & set(pins)):
        changes = ["%s %s, not %s" % (field, actual, wanted)
                   for field, wanted, actual in zip(FIELDS, table[name][1:7], pins[name][1:7]) if wanted != actual]
        if changes:
            differing.append((name, changes))
    if differing:
        name, changes = differing[0]
        print("PIN CHECK FAIL: %s has %s, %d of %d pins differ from the table"
              % (name, ", ".join(changes), len(differing), len(table)))

    if missing or extra or differing:
        return 1
    print("PIN CHECK PASS: %d pins of %s as in %s" % (len(pins), args.lef, args.table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
