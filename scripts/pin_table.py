import argparse
import sys
from decimal import Decimal

COLUMNS = ("name", "direction", "layer", "x", "y", "width", "height", "edge")


class PinError(Exception):
    pass


def read_lef(path):
    """The macro's size and its pins, each with direction, use and a list of (layer, rectangle)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PinError("can't read %s: %s" % (path, error))

    size = None
    macros = 0
    pins = {}
    pin = None
    layer = None
    for line_number, line in enumerate(lines, 1):
        fields = line.replace(";", " ").split()
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        try:
            if keyword == "MACRO":
                macros += 1
            elif keyword == "SIZE" and pin is None:
                size = (Decimal(fields[1]), Decimal(fields[3]))
            elif keyword == "PIN":
                pin = {"name": fields[1], "direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
            elif pin is None:
                continue
            elif keyword == "END" and fields[1:] == [pin["name"]]:
                if pin["name"] in pins:
                    raise PinError("pin %s is given twice" % pin["name"])
                pins[pin["name"]] = pin
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = fields[1]
            elif keyword == "USE":
                pin["use"] = fields[1]
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                if layer is None:
                    raise PinError("a shape of %s has no layer" % pin["name"])
                pin["shapes"].append((layer, tuple(Decimal(value) for value in fields[1:5])))
            elif keyword in ("POLYGON", "VIA"):
                raise PinError("pin %s has a %s, which the table can't hold" % (pin["name"], keyword.lower()))
        except (ArithmeticError, IndexError):
            raise PinError("%s line %d can't be read: %s" % (path, line_number, line.strip()))
        except PinError as error:
            raise PinError("%s line %d: %s" % (path, line_number, error))

    if pin is not None:
        raise PinError("%s ends inside pin %s" % (path, pin["name"]))
    if macros != 1 or size is None:
        raise PinError("%s holds %d macros, not one with a SIZE" % (path, macros))
    return size, pins


def signal_rows(path):
    """One row a signal pin, in the order of the table's columns, sorted by edge and name."""
    (width, height), pins = read_lef(path)
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise PinError("%s: pin %s has %d shapes, not one" % (path, name, len(pin["shapes"])))
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        x = (x1 + x2) / 2
        y = (y1 + y2) / 2
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(gaps, key=gaps.get)
        if pin["direction"] is None:
            raise PinError("%s: pin %s has no direction" % (path, name))
        rows.append((name, pin["direction"], layer, x, y, x2 - x1, y2 - y1, edge))
    if not rows:
        raise PinError("%s has no signal pin" % path)
    return sorted(rows, key=lambda row: (row[7], row[0]))


def micrometres(value):
    return format(value.normalize(), "f")


def read_table(path):
    """The rows of a pin table by name, with the numbers as Decimal."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PinError("can't read %s: %s" % (path, error))
    rows = {}
    header = None
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = tuple(fields)
            if header != COLUMNS:
                raise PinError("%s line %d: columns are %s, not %s"
                               % (path, line_number, " ".join(header), " ".join(COLUMNS)))
            continue
        if len(fields) != len(COLUMNS):
            raise PinError("%s line %d: %d fields, not %d" % (path, line_number, len(fields), len(COLUMNS)))
        name, direction, layer, x, y, width, height, edge = fields
        if name in rows:
            raise PinError("%s line %d: pin %s is given twice" % (path, line_number, name))
        try:
            rows[name] = (name, direction, layer, Decimal(x), Decimal(y), Decimal(width), Decimal(height), edge)
        except ArithmeticError:
            raise PinError("%s line %d: a number of %s can't be read" % (path, line_number, name))
    if not rows:
        raise PinError("%s has no pin" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("table")
    parser.add_argument("--origin", required=True, help="the command and LEF that the first line names")
    args = parser.parse_args()

    try:
        rows = signal_rows(args.lef)
    except PinError as error:
        sys.exit("PIN TABLE FAIL: %s" % error)

    with open(args.table, "w") as table:
        table.write("# Generated by %s. Do not edit.\n" % args.origin)
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(micrometres(field) if isinstance(field, Decimal) else field for field in row) + "\n")
    print("Pin table %s: %d signal pins of %s" % (args.table, len(rows), args.lef))


if __name__ == "__main__":
    main()
