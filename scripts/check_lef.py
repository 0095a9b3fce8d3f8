import argparse
import re
import sys
from collections import Counter

import klayout.db as db

CHECK = "VIEW LEF CHECK"

# ASAP7 drawing and pin datatypes of the routing layers in the merged GDS
METAL_GDS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_DATATYPES = (0, 251)


def fail(message):
    print("%s FAIL: %s" % (CHECK, message))
    sys.exit(1)


def nanometres(text):
    return round(float(text) * 1000)


def read_lef(path):
    """Macros of a LEF file: class, size, origin, pins (direction, use, shapes) and obstructions, in nm."""
    macros = {}
    macro = pin = None
    macro_name = pin_name = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.replace(";", " ; ").split()
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                macro_name = fields[1]
                macro = macros.setdefault(macro_name, {"class": None, "size": None, "origin": (0, 0),
                                                       "pins": {}, "obs": []})
            elif macro is None:
                continue
            elif keyword == "END":
                if len(fields) == 1 or fields[1] == ";":
                    in_obs = False
                elif pin is not None and fields[1] == pin_name:
                    pin = pin_name = None
                elif fields[1] == macro_name:
                    macro = macro_name = None
            elif keyword == "PIN":
                pin_name = fields[1]
                pin = macro["pins"].setdefault(pin_name, {"direction": None, "use": "SIGNAL", "shapes": []})
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "CLASS" and pin is None:
                macro["class"] = fields[1]
            elif keyword == "SIZE":
                macro["size"] = (nanometres(fields[1]), nanometres(fields[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (nanometres(fields[1]), nanometres(fields[2]))
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                values = [nanometres(value) for value in fields[1:5]]
                box = (layer, min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                if in_obs:
                    macro["obs"].append(box)
                elif pin is not None:
                    pin["shapes"].append(box)
                else:
                    fail("%s:%d: a RECT outside a pin or obstruction" % (path, number))
            elif keyword in ("POLYGON", "VIA") and (in_obs or pin is not None):
                fail("%s:%d: %s is not read by this check" % (path, number, keyword))
    return macros


def turn(orientation, x, y):
    """A point of a pin shape, turned about the pin's placement by the DEF orientation."""
    turns = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
             "E": (y, -x), "W": (-y, x), "FE": (y, x), "FW": (-y, -x)}
    if orientation not in turns:
        fail("unknown orientation %s" % orientation)
    return turns[orientation]


def read_def(path):
    """Die, pins and placed components of a DEF file, in nm."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail("%s has no UNITS or no rectangular DIEAREA" % path)
    scale = 1000.0 / int(units.group(1))
    die = tuple(round(int(value) * scale) for value in die.groups())

    pins = {}
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail("%s has no PINS section" % path)
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            fail("%s: cannot read the pin entry '%s'" % (path, entry.strip()[:80]))
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers:
                fail("%s: pin %s has a port without a layer or a placement" % (path, name.group(1)))
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                points = []
                for corner_x, corner_y in ((corners[0], corners[1]), (corners[2], corners[3])):
                    turned = turn(orientation, int(corner_x), int(corner_y))
                    points.append((round((x + turned[0]) * scale), round((y + turned[1]) * scale)))
                shapes.append((layer, min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                               max(points[0][0], points[1][0]), max(points[0][1], points[1][1])))
        pins[name.group(1)] = {"direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(pins) != int(section.group(1)):
        fail("%s declares %s pins and lists %d" % (path, section.group(1), len(pins)))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1)):
            components.append((match.group(1), match.group(2), round(int(match.group(3)) * scale),
                               round(int(match.group(4)) * scale), match.group(5)))
    return die, pins, components


def compare_pins(lef_pins, def_pins):
    problems = []
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append("%s is in the DEF but not in the LEF" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append("%s is in the LEF but not in the DEF" % name)
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append("%s is %s in the LEF and %s in the DEF" % (name, lef_pin["direction"], def_pin["direction"]))
        if lef_pin["use"] != def_pin["use"]:
            problems.append("%s has use %s in the LEF and %s in the DEF" % (name, lef_pin["use"], def_pin["use"]))
        if Counter(lef_pin["shapes"]) != Counter(def_pin["shapes"]):
            problems.append("%s has shapes %s in the LEF and %s in the DEF" % (
                name, sorted(lef_pin["shapes"])[:2], sorted(def_pin["shapes"])[:2]))
    return problems


def macro_outlines(components, macros, layout):
    """Outlines of the placed macros whose GDS holds no shapes, by each metal layer that their LEF
    uses. They stand in for what is drawn inside them."""
    outlines = {layer: [] for layer in METAL_GDS}
    stand_ins = Counter()
    for instance, master, x, y, orientation in components:
        if master not in macros:
            continue
        cell = layout.cell(master)
        if cell is not None and not cell.is_empty():
            continue
        width, height = macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        outline = db.DBox(x / 1000.0, y / 1000.0, (x + width) / 1000.0, (y + height) / 1000.0).to_itype(layout.dbu)
        layers = {shape[0] for pin in macros[master]["pins"].values() for shape in pin["shapes"]}
        layers |= {shape[0] for shape in macros[master]["obs"]}
        for layer in layers & set(outlines):
            outlines[layer].append(outline)
        stand_ins[master] += 1
    return outlines, stand_ins


def uncovered(layout, layer, outlines, cover_boxes):
    """The drawn shapes of one layer that the boxes leave uncovered, and the extent of the layer.
    Where one box holds the whole extent, the shapes need no boolean."""
    top = layout.top_cell()
    indexes = [index for index in (layout.find_layer(METAL_GDS[layer], datatype) for datatype in GDS_DATATYPES)
               if index is not None]
    extent = db.Box()
    for index in indexes:
        extent += top.bbox_per_layer(index)
    for outline in outlines:
        extent += outline
    if extent.empty() or any(extent.inside(box) for box in cover_boxes):
        return db.Region(), extent
    drawn = db.Region(db.RecursiveShapeIterator(layout, top, indexes))
    for outline in outlines:
        drawn.insert(outline)
    return drawn - db.Region(cover_boxes), extent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("gds")
    parser.add_argument("--macro", required=True, help="the block's name in the LEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the SRAMs and other blocks inside")
    args = parser.parse_args()

    for path in [args.lef, args.def_file, args.gds] + args.macro_lef:
        try:
            open(path).close()
        except OSError as error:
            fail("cannot read %s (%s)" % (path, error.strerror))

    macros = read_lef(args.lef)
    if args.macro not in macros:
        fail("%s has no macro %s" % (args.lef, args.macro))
    block = macros[args.macro]
    die, def_pins, components = read_def(args.def_file)
    problems = []

    # SIZE
    die_size = (die[2] - die[0], die[3] - die[1])
    if block["size"] != die_size:
        problems.append("LEF size %s differs from the die %s (nm)" % (block["size"], die_size))
    if block["origin"] != (-die[0], -die[1]):
        problems.append("LEF origin %s does not put the die's corner at 0 0" % (block["origin"],))
    if block["class"] != "BLOCK":
        problems.append("the macro's class is %s, not BLOCK" % block["class"])

    # PINS
    pin_problems = compare_pins(block["pins"], def_pins)
    problems += pin_problems
    shapes = Counter(shape[0] for pin in def_pins.values() for shape in pin["shapes"])
    print("Pins: %d in the DEF, %d in the LEF, %d differ; shapes by layer %s" % (
        len(def_pins), len(block["pins"]), len(pin_problems), dict(sorted(shapes.items()))))

    # OBSTRUCTIONS
    inner = {}
    for path in args.macro_lef:
        inner.update(read_lef(path))
    layout = db.Layout()
    layout.read(args.gds)
    if layout.top_cell() is None or layout.top_cell().name != args.macro:
        fail("%s has no single top cell %s" % (args.gds, args.macro))
    outlines, stand_ins = macro_outlines(components, inner, layout)
    for master, count in sorted(stand_ins.items()):
        print("%d instances of %s count with their outline, since the GDS holds no shapes for them" % (count, master))
    print("layer  extent of the drawn shapes, um            uncovered shapes")
    drawn_layers = 0
    for layer in METAL_GDS:
        cover_boxes = [db.DBox(*(value / 1000.0 for value in shape[1:])).to_itype(layout.dbu)
                       for shape in block["obs"] + [shape for pin in block["pins"].values() for shape in pin["shapes"]]
                       if shape[0] == layer]
        outside, extent = uncovered(layout, layer, outlines[layer], cover_boxes)
        drawn_layers += not extent.empty()
        print("%-5s  %-40s  %d" % (layer, extent.to_dtype(layout.dbu) if not extent.empty() else "none",
                                   outside.count()))
        if not outside.is_empty():
            problems.append("%d shapes on %s lie outside the obstructions and pins, within %s um" % (
                outside.count(), layer, outside.bbox().to_dtype(layout.dbu)))
    if not drawn_layers:
        problems.append("no drawn shape on any metal layer of %s" % args.gds)

    for problem in problems[:20]:
        print("  " + problem)
    if problems:
        fail("%s (%d findings in all)" % (problems[0], len(problems)))
    print("%s PASS: %d pins as in the DEF, size %.3f by %.3f um as the die, obstructions cover all that is drawn "
          "on %s to %s" % (CHECK, len(def_pins), die_size[0] / 1000.0, die_size[1] / 1000.0,
                           min(METAL_GDS), max(METAL_GDS)))


if __name__ == "__main__":
    main()
