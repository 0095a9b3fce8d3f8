import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay


# LEF MACROS
def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs


# DEF
def read_def(path, sizes, routed_nets):
    design = {"file": path, "instances": {}, "nets": {}, "pins": {}, "routes": collections.defaultdict(list)}
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = 1.0 / int(line.split()[3])
                design["dbu"] = dbu
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = db.DBox(*(value * dbu for value in numbers[:4]))
            elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    left, bottom = int(x) * dbu, int(y) * dbu
                    design["instances"][name.replace("\\", "")] = (
                        master, db.DBox(left, bottom, left + width, bottom + height))
            elif section == "PINS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    pin = re.search(r"- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", "".join(statement), re.S)
                    if pin and "SPECIAL" not in statement[0]:
                        design["pins"][pin.group(1).replace("\\", "")] = db.DPoint(int(pin.group(2)) * dbu,
                                                                                  int(pin.group(3)) * dbu)
                    statement = []
            elif section == "NETS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    read_net("".join(statement), design, connection, routed_nets)
                    statement = []
    if not design["instances"]:
        sys.exit(f"No placed components in {path}")
    return design


def read_net(statement, design, connection, routed_nets):
    head, _, rest = statement.partition(" + ")
    name = head.split()[1].replace("\\", "")
    pins = [(instance.replace("\\", ""), pin) for instance, pin in connection.findall(head)]
    design["nets"][name] = (pins, "+ USE CLOCK" in statement)
    if not routed_nets(name, pins) or "ROUTED" not in rest:
        return
    dbu = design["dbu"]
    for piece in rest.split("ROUTED", 1)[1].split("NEW"):
        if "RECT" in piece:
            continue
        words = piece.replace(";", "").split()
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", " ".join(words[1:]))
        if len(points) < 2:
            continue
        path = []
        x = y = 0
        for point_x, point_y in points:
            x = x if point_x == "*" else int(point_x)
            y = y if point_y == "*" else int(point_y)
            path.append(db.DPoint(x * dbu, y * dbu))
        design["routes"][name].append((words[0], path))


# DRAWING
# Layers made first are drawn on top, each in flat colour.
class Picture:
    def __init__(self, layout=None):
        if layout is None:
            layout = db.Layout()
            layout.dbu = 0.001
            layout.create_cell("picture")
        self.layout = layout
        self.top = layout.top_cell()
        self.styles = []

    def layer(self, colour, frame=None, width=1):
        index = self.layout.layer(db.LayerInfo(1000 + len(self.styles), 0))
        return self.style(index, colour, frame, width)

    def style(self, index, colour, frame=None, width=1):
        self.styles.append((index, colour, frame if frame is not None else colour, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath(points, width))

    def text(self, layer, string, x, y, height, align="left"):
        glyphs = db.TextGenerator.default_generator().text(string, self.layout.dbu, height / 0.8)
        width = glyphs.bbox().width() * self.layout.dbu
        x -= {"left": 0.0, "centre": width / 2, "right": width}[align]
        self.top.shapes(layer).insert(glyphs.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))

    def ports(self, layer, text_layer, pins, die, groups, height=2.4):
        for pattern, label in groups:
            points = [point for name, point in pins.items() if re.match(pattern, name)]
            if not points:
                continue
            x = sorted(point.x for point in points)[len(points) // 2]
            y = sorted(point.y for point in points)[len(points) // 2]
            edge = min(("west", x - die.left), ("east", die.right - x), ("south", y - die.bottom),
                       ("north", die.top - y), key=lambda side: side[1])[0]
            for point in points:
                if edge in ("west", "east"):
                    self.box(layer, db.DBox(point.x - 1.0, point.y - 0.3, point.x + 1.0, point.y + 0.3))
                else:
                    self.box(layer, db.DBox(point.x - 0.3, point.y - 1.0, point.x + 0.3, point.y + 1.0))
            if not label:
                continue
            if edge == "west":
                self.text(text_layer, label, die.left - 1.8, y - height / 2, height, "right")
            elif edge == "east":
                self.text(text_layer, label, die.right + 1.8, y - height / 2, height)
            elif edge == "north":
                self.text(text_layer, label, x, die.top + 1.8, height, "centre")
            else:
                self.text(text_layer, label, x, die.bottom - 1.8 - height, height, "centre")

    def legend(self, entries, text_layer, left, top, column_width, rows, height=2.4):
        for index, (layers, label) in enumerate(entries):
            x = left + (index // rows) * column_width
            y = top - (index % rows) * height * 1.8
            for offset, layer in enumerate(layers):
                self.box(layer, db.DBox(x + offset * height * 1.4, y - height, x + offset * height * 1.4 + height * 1.2, y))
            self.text(text_layer, label, x + len(layers) * height * 1.4 + height * 0.4, y - height, height)

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, frame, line_width in reversed(self.styles):
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}"
            node.fill_color = colour if colour is not None else frame
            node.frame_color = frame
            node.width = line_width
            node.dither_pattern = 0 if colour is not None else 1
            view.insert_layer(view.end_layers(), node)
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("inst-visible", "false"),
                            ("text-visible", "false"), ("ghost-cells-visible", "false")):
            view.set_config(name, value)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, area, False)


# UNITS
# Cells named inside a unit take its colour. Repair, hold and port buffers and the glue between the
# units carry no unit in their names, so they take the unit of the cells they drive, or failing that
# of the cells that drive them.
UNITS = [
    (r"g_lane\[(\d)\]\.u_lane\.u_link_array\.u_sequencer\.", "sequencer"),
    (r"g_lane\[(\d)\]\.u_lane\.u_ingest\.", "ingest"),
    (r"g_lane\[(\d)\]\.u_lane\.u_link_array\.", "link array"),
    (r"u_neutral_met\.g_residual\[(\d)\]\.", "residual"),
    (r"u_neutral_met\.g_charged\[(\d)\]\.", "charged projection"),
    (r"u_neutral_met\.u_neutral_scheduler\.", "neutral scheduler"),
    (r"u_neutral_met\.u_neutral_projection\.", "neutral projection"),
    (r"u_neutral_met\.u_met_close\.", "MET close"),
    (r"u_(control|reset_sync)\.", "control"),
    (r"u_frame_control\.", "sequencer"),
]
LANE_UNITS = ["ingest", "link array", "residual", "charged projection"]
COLOURS = {
    "ingest": (0x1f5fa8, 0x86b6e6),
    "link array": (0x2a8a3a, 0x98d48e),
    "residual": (0xe08a00, 0xfdd08a),
    "charged projection": (0x7b3294, 0xc9a3dc),
    "neutral scheduler": 0xd7191c,
    "neutral projection": 0xf08cbf,
    "MET close": 0x7f4a2a,
    "control": 0x1aa6b0,
    "sequencer": 0xb8b21e,
    "clock": 0x9a9a9a,
    "tie": 0xd0d0d0,
    "other": 0xff00ff,
}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PORTS = [
    (r"in_(trk|clu)0_", "in 0"),
    (r"in_(trk|clu)1_", "in 1"),
    (r"in_(start|tag)", ""),
    (r"pu_", "pileup"),
    (r"met_", "MET"),
    (r"h(?!clk)[a-z]+", "AHB"),
    (r"clk$", "clk"),
    (r"(hclk|rst_n|scan_|test_mode)", ""),
]


def unit_of_name(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            if unit in LANE_UNITS:
                return f"{unit} {match.group(1)}"
            return unit
    return None


def units(design, outputs):
    instances = design["instances"]
    unit = {}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net, (pins, clock) in design["nets"].items():
        sources = [instance for instance, pin in pins if instance in instances and pin in outputs[instances[instance][0]]]
        sinks = [instance for instance, pin in pins if instance in instances and instance not in sources]
        for source in sources:
            loads[source].extend(sinks)
            if clock and unit_of_name(source) is None:
                unit[source] = "clock"
        for sink in sinks:
            drivers[sink].extend(sources)
    for name, (master, _) in instances.items():
        if name not in unit and not master.startswith(PHYSICAL) and not master.startswith("fakeram"):
            named = "tie" if master.startswith("TIE") else unit_of_name(name)
            if named:
                unit[name] = named

    open_cells = [name for name, (master, _) in instances.items()
                  if name not in unit and not master.startswith(PHYSICAL) and not master.startswith("fakeram")]
    for neighbours in (loads, drivers):
        while True:
            found = {}
            for name in open_cells:
                votes = collections.Counter(unit[other] for other in neighbours[name]
                                            if unit.get(other) not in (None, "clock", "tie"))
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            unit.update(found)
            open_cells = [name for name in open_cells if name not in found]
    for name in open_cells:
        unit[name] = "other"
    return unit


def draw_placement(design, outputs, path, width):
    picture = Picture()
    text = picture.layer(0x000000)
    sram_text = picture.layer(0xffffff)
    sram = picture.layer(0x505050)
    layers = {}
    for name, colour in COLOURS.items():
        if name in LANE_UNITS:
            layers[f"{name} 0"] = picture.layer(colour[0])
            layers[f"{name} 1"] = picture.layer(colour[1])
        else:
            layers[name] = picture.layer(colour)
    outline = picture.layer(None, 0x000000)
    spare = picture.layer(0x000000, 0x000000, 1)

    die = design["die"]
    picture.box(outline, die)
    unit = units(design, outputs)
    counts = collections.Counter(value for name, value in unit.items() if not name.startswith("spare_"))
    spares = []
    for name, (master, box) in design["instances"].items():
        if master.startswith("fakeram"):
            picture.box(sram, box)
        elif name.startswith("spare_"):
            spares.append(box)
        elif name in unit:
            picture.box(layers[unit[name]], box)

    # Spare cells on top, in black, so that their grid shows through the units.
    for box in spares:
        picture.box(spare, box)
    counts["spare"] = len(spares)

    picture.ports(text, text, design["pins"], die, PORTS)
    for lane, bank in ((0, 0), (1, 6)):
        box = design["instances"][f"u_sram_banks.g_bank[{bank}].u_sram"][1]
        picture.text(sram_text, f"lane {lane}", box.center().x, box.center().y - 1.2, 2.4, "centre")

    entries = [([layers[f"{name} 0"], layers[f"{name} 1"]], name) for name in LANE_UNITS]
    entries += [([layers[name]], label) for name, label in (
        ("neutral scheduler", "neutral scheduler"), ("neutral projection", "neutral projection"),
        ("MET close", "MET close"), ("control", "control and crossings"),
        ("sequencer", "frame control and sequencers"))]
    entries += [([sram], "SRAM"), ([layers["clock"]], "clock tree"), ([layers["tie"]], "tie cells"),
                ([spare], "spare cells")]
    if counts["other"]:
        entries.append(([layers["other"]], "not assigned"))
    picture.text(text, "0", die.left + 0.6, die.bottom - 9.0, 2.0)
    picture.text(text, "1", die.left + 4.0, die.bottom - 9.0, 2.0)
    picture.text(text, "lane", die.left + 7.1, die.bottom - 9.0, 2.0)
    picture.legend(entries, text, die.left, die.bottom - 10.0, die.width() / 3, 5)
    picture.save(path, db.DBox(die.left - 11, die.bottom - 38, die.right + 10, die.top + 5), width)
    for name in sorted(counts):
        print(f"{name:24s} {counts[name]:6d}")


# CLOCK TREE
CLOCK_LAYERS = [
    ("text", 0x000000),
    ("gate", 0x1f5fa8),
    ("unit gate", 0xe7298a),
    ("group buffer", 0x2a8a3a),
    ("ungated buffer", 0x7b3294),
    ("tap", 0x000000),
    ("tree buffer", 0xe66101),
    ("trunk buffer", 0xd7191c),
    ("gate net", 0x86b6e6),
    ("unit net", 0xf4a6cf),
    ("ungated net", 0xc9a3dc),
    ("tap net", 0x98d48e),
    ("tree net", 0xf5a35b),
    ("trunk net", 0xd7191c),
]


def draw_clock_tree(design, path, width):
    picture = Picture()
    layer = {name: picture.layer(colour) for name, colour in CLOCK_LAYERS}
    sram = picture.layer(0xeeeeee, 0xc8c8c8)
    outline = picture.layer(None, 0xa0a0a0)

    instances = design["instances"]
    nets = design["nets"]
    levels = [int(match.group(1)) for match in map(re.compile(r"clock_h(\d+)_\d+$").match, nets) if match]
    if not levels:
        sys.exit(f"No H-tree nets in {design['file']}")
    last = max(levels)
    unit_gates = {name for name, (master, _) in instances.items()
                  if master.startswith("ICG") and "u_unit_gate" in name}
    unit_nets = {name for name, (pins, _) in nets.items()
                 if any(instance in unit_gates and pin == "GCLK" for instance, pin in pins)}

    def net_style(name):
        if name in unit_nets:
            return "unit net", 0.3
        if name in ("clk", "clock_trunk"):
            return "trunk net", 0.9
        if name.startswith(f"clock_h{last}_"):
            return "tap net", 0.5
        if name.startswith("clock_h"):
            return "tree net", 0.9
        if name.startswith("clock_gates_"):
            return "gate net", 0.3
        return "ungated net", 0.3

    def marker(style, name, size):
        centre = instances[name][1].center()
        picture.box(layer[style], db.DBox(centre.x - size / 2, centre.y - size / 2,
                                          centre.x + size / 2, centre.y + size / 2))

    for name, (master, box) in instances.items():
        if master.startswith("fakeram"):
            picture.box(sram, box)
    picture.box(outline, design["die"])

    for name, segments in design["routes"].items():
        style, wire_width = net_style(name)
        for _, points in segments:
            picture.path(layer[style], points, wire_width)

    gates = set()
    for name, (pins, _) in nets.items():
        if name.startswith("clock_gates_") or name in unit_nets:
            gates.update(instance for instance, pin in pins if pin == "CLK")
    for name in gates:
        marker("gate", name, 1.0)
    for name in unit_gates:
        marker("unit gate", name, 1.8)
    buffers = collections.Counter()
    for name in instances:
        if name == "clock_trunk_buffer":
            marker("trunk buffer", name, 3.0)
        elif name.startswith(f"clock_h{last}_"):
            marker("tap", name, 3.0)
            buffers["taps"] += 1
        elif name.startswith("clock_h"):
            marker("tree buffer", name, 3.0)
            buffers["H-tree buffers"] += 1
        elif name.startswith("clock_gates_"):
            marker("group buffer", name, 1.8)
            buffers["group buffers"] += 1
        elif name.startswith("clock_ungated_"):
            marker("ungated buffer", name, 1.8)
            buffers["ungated buffers"] += 1

    die = design["die"]
    entries = [
        (["trunk buffer", "trunk net"], "trunk"),
        (["tree buffer", "tree net"], "H-tree"),
        (["tap", "tap net"], "taps"),
        (["unit gate", "unit net"], "unit gates"),
        (["group buffer", "gate net"], "gate group buffers"),
        (["gate"], "clock gates"),
        (["ungated buffer", "ungated net"], "ungated buffers"),
    ]
    entries = [([layer[style] for style in styles], label) for styles, label in entries]
    picture.ports(layer["trunk buffer"], layer["text"], design["pins"], die, [(r"clk$", "clk")])
    picture.legend(entries, layer["text"], die.left, die.bottom - 7.0, die.width() / 4, 2)
    picture.save(path, db.DBox(die.left - 2, die.bottom - 17, die.right + 2, die.top + 2), width)
    print(f"{len(gates)} clock gates, " + ", ".join(f"{count} {name}" for name, count in buffers.items()))


# ROUTED LAYOUT
# Signal wires of M2 to M7 as the router left them. Power rails and straps go to a layer of their own
# and are left out, because the M2 rails alone would cover every row.
ROUTING = [("M7", 0x1f8f8f), ("M6", 0x8a5cc7), ("M5", 0xe0a820), ("M4", 0x3fae5a), ("M3", 0xe06060), ("M2", 0x8fb0e8)]


def draw_layout(design, lef_files, path, width):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.special_routing_suffix = ".SPECIAL"
    options.lefdef_config.special_routing_datatype = 10
    layout = db.Layout()
    layout.read(design["file"], options)
    by_name = {layout.get_info(index).name: index for index in layout.layer_indexes()}

    picture = Picture(layout)
    text = picture.layer(0x000000)
    sram = picture.layer(None, 0x202020, 2)
    outline = picture.layer(None, 0x000000)
    layers = {name: picture.style(by_name[name], colour) for name, colour in ROUTING}

    die = design["die"]
    picture.box(outline, die)
    for name, (master, box) in design["instances"].items():
        if master.startswith("fakeram"):
            picture.box(sram, box)
    picture.ports(text, text, design["pins"], die, PORTS)
    entries = [([layers[name]], name) for name, _ in reversed(ROUTING)] + [([sram], "SRAM")]
    picture.legend(entries, text, die.left, die.bottom - 8.0, die.width() / 7, 1)
    picture.save(path, db.DBox(die.left - 11, die.bottom - 13, die.right + 10, die.top + 5), width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["placement", "clock_tree", "layout"])
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes, outputs = read_lef(arguments.lef)
    if not sizes:
        sys.exit(f"No macros in {' '.join(arguments.lef)}")
    if arguments.view == "placement":
        design = read_def(arguments.def_file, sizes, lambda name, pins: False)
        draw_placement(design, outputs, arguments.image, arguments.width)
    elif arguments.view == "clock_tree":
        routed = re.compile(r"(clk|clock_trunk|clock_h\d+_\d+|clock_gates_.*|clock_ungated_.*)$")

        # The nets below the unit gates keep the names that synthesis gave them.
        def clock_net(name, pins):
            return routed.match(name) or any("u_unit_gate" in instance and pin == "GCLK" for instance, pin in pins)

        design = read_def(arguments.def_file, sizes, clock_net)
        draw_clock_tree(design, arguments.image, arguments.width)
    else:
        design = read_def(arguments.def_file, sizes, lambda name, pins: False)
        draw_layout(design, arguments.lef, arguments.image, arguments.width)


main()
