import argparse
import re
import sys


def shift_pin(lines, name, dx, dy):
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["PIN", name]:
            inside = True
        elif inside and fields[:2] == ["END", name]:
            break
        elif inside and fields and fields[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in fields[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = "%sRECT  %.3f %.3f %.3f %.3f ;\n" % (indent, x1 + dx, y1 + dy, x2 + dx, y2 + dy)
            moved += 1
    if not moved:
        sys.exit("no shape of pin %s" % name)


def halve_obstruction(lines, layer):
    in_obs = False
    current = None
    for number, line in enumerate(lines):
        fields = line.replace(";", " ").split()
        if fields[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and fields[:1] == ["LAYER"]:
            current = fields[1]
        elif in_obs and current == layer and fields[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in fields[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = "%sRECT  %.3f %.3f %.3f %.3f ;\n" % (indent, x1, y1, (x1 + x2) / 2, y2)
            return
    sys.exit("no obstruction on %s" % layer)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--shift-pin", nargs=3, metavar=("PIN", "DX", "DY"))
    parser.add_argument("--halve-obstruction", metavar="LAYER")
    args = parser.parse_args()

    lines = open(args.lef).readlines()
    if args.shift_pin:
        shift_pin(lines, args.shift_pin[0], float(args.shift_pin[1]), float(args.shift_pin[2]))
    if args.halve_obstruction:
        halve_obstruction(lines, args.halve_obstruction)
    open(args.output, "w").writelines(lines)


if __name__ == "__main__":
    main()
