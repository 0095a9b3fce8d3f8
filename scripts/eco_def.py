#!/usr/bin/env python3
"""DEF steps of the metal-only ECO route: hold every other net as special wiring, and take the routed nets back."""
import argparse
import re
import sys

SEGMENT = re.compile(r'^(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)( \d+)? \) \( (\S+) (\S+)( \d+)? \)$')
PATCH = re.compile(r'^(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$')
VIA = re.compile(r'^(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) (\S+)$')


def fail(message):
    sys.exit(f"ECO DEF FAIL: {message}")


def sections(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def statements(lines):
    """Each net of a NETS section as (name, list of stripped lines)."""
    current = None
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            if current:
                fail(f"net {current[0]} has no closing semicolon")
            current = (text.split()[1], [])
        if current is None:
            if text:
                fail(f"cannot read: {text}")
            continue
        current[1].append(text)
        if text.endswith(";"):
            yield current
            current = None
    if current:
        fail(f"net {current[0]} has no closing semicolon")


def layer_widths(lef_files):
    widths = {}
    for lef in lef_files:
        layer = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and words[2:3] == [";"] and layer not in widths:
                widths[layer] = words[1]
    return widths


def special_wiring(name, body, widths, units):
    """A routed net's wiring as special wiring, shape for shape."""
    head = []
    paths = []
    rects = []
    for text in body:
        wiring = text[:-1].strip() if text.endswith(";") else text
        if not wiring.startswith(("+ ROUTED", "NEW")):
            head.append(wiring)
            continue
        match = SEGMENT.match(wiring)
        if match:
            layer, x1, y1, extension1, x2, y2, extension2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            width = round(float(widths[layer]) * units)
            if width % 2:
                fail(f"{name}: {layer} width {width} has no whole half")
            # Regular wires reach half their width past each end unless the point says otherwise.
            extension1 = int(extension1) if extension1 else width // 2
            extension2 = int(extension2) if extension2 else width // 2
            paths.append(f"{layer} {width} ( {x1} {y1} {extension1} ) ( {x2} {y2} {extension2} )")
            continue
        match = PATCH.match(wiring)
        if match:
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            rects.append(f"+ RECT {layer} ( {x + int(dx1)} {y + int(dy1)} ) ( {x + int(dx2)} {y + int(dy2)} )")
            continue
        match = VIA.match(wiring)
        if match:
            layer, x, y, via = match.groups()
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
            continue
        fail(f"{name}: cannot read wiring: {wiring}")
    head = " ".join(head).replace("+ NONDEFAULTRULE", "+ _NDR").split("+ _NDR")[0].strip()
    out = [f"    {head}"]
    if paths:
        out.append(f"      + ROUTED {paths[0]}")
        out.extend(f"      NEW {path}" for path in paths[1:])
    out.extend(f"      {rect}" for rect in rects)
    out[-1] += " ;"
    return out


def hold(arguments):
    lines = open(arguments.input).read().split("\n")
    routed = {line.strip() for line in open(arguments.nets) if line.strip()}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:50]), re.M).group(1))
    widths = layer_widths(arguments.lef)
    nets_start, nets_end = sections(lines, "NETS")
    special_start, special_end = sections(lines, "SPECIALNETS")
    kept = []
    special = []
    found = set()
    for name, body in statements(lines[nets_start + 1:nets_end]):
        if name in routed:
            found.add(name)
            if any(text.startswith(("+ ROUTED", "NEW")) for text in body):
                fail(f"net {name} is to be routed but has wiring")
            kept.extend(f"    {text}" for text in body)
        else:
            special.append(special_wiring(name, body, widths, units))
    missing = routed - found
    if missing:
        fail(f"no net {', '.join(sorted(missing))} in {arguments.input}")
    special_count = int(lines[special_start].split()[1]) + len(special)
    out = lines[:special_start] + [f"SPECIALNETS {special_count} ;"] + lines[special_start + 1:special_end]
    for block in special:
        out.extend(block)
    out += lines[special_end:nets_start] + [f"NETS {len(found)} ;"] + kept + lines[nets_end:]
    open(arguments.output, "w").write("\n".join(out))
    print(f"{len(special)} nets held as special wiring, {len(found)} left to route")


def extract(arguments):
    lines = open(arguments.input).read().split("\n")
    routed = {line.strip() for line in open(arguments.nets) if line.strip()}
    nets_start, nets_end = sections(lines, "NETS")
    out = []
    for name, body in statements(lines[nets_start + 1:nets_end]):
        if name in routed:
            out.append((name, body))
    if {name for name, _ in out} != routed:
        fail(f"routed DEF lacks {', '.join(sorted(routed - {name for name, _ in out}))}")
    # A net of two pins or more without a wire was left open by the router.
    for name, body in out:
        connections = " ".join(text for text in body if not text.startswith(("+ ROUTED", "NEW")))
        pins = len(re.findall(r"\( (?!-?\d+ )\S+ \S+ \)", connections))
        if pins > 1 and not any(text.startswith("+ ROUTED") for text in body):
            fail(f"net {name} has {pins} pins and no wiring")
    header_end = sections(lines, "COMPONENTS")[0]
    header = [line for line in lines[:header_end] if not line.startswith(("ROW ", "TRACKS ", "GCELLGRID "))]
    text = header + [f"NETS {len(out)} ;"]
    for name, body in out:
        text.extend(f"    {line}" for line in body)
    text += ["END NETS", "END DESIGN", ""]
    open(arguments.output, "w").write("\n".join(text))
    print(f"{len(out)} routed nets taken from {arguments.input}")


def segments(body):
    """The straight wires of a net as (layer, x1, y1, x2, y2), in database units."""
    out = []
    for text in body:
        match = SEGMENT.match(text.rstrip(" ;"))
        if match:
            layer, x1, y1, _, x2, y2, _ = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            out.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return out


def neighbours(arguments):
    lines = open(arguments.input).read().split("\n")
    routed = {line.strip() for line in open(arguments.nets) if line.strip()}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:50]), re.M).group(1))
    reach = round(arguments.distance * units)
    nets_start, nets_end = sections(lines, "NETS")
    new = []
    others = {}
    for name, body in statements(lines[nets_start + 1:nets_end]):
        wires = segments(body)
        if name in routed:
            new.extend(wires)
        else:
            others[name] = wires
    if not new:
        fail(f"the listed nets have no wires in {arguments.input}")
    # Parallel runs on one layer, whose centre lines lie within the distance of a new wire.
    runs = {}
    for name, wires in others.items():
        for layer, x1, y1, x2, y2 in wires:
            for new_layer, u1, v1, u2, v2 in new:
                if layer != new_layer:
                    continue
                if y1 == y2 and v1 == v2 and abs(y1 - v1) <= reach:
                    overlap = min(x2, u2) - max(x1, u1)
                elif x1 == x2 and u1 == u2 and abs(x1 - u1) <= reach:
                    overlap = min(y2, v2) - max(y1, v1)
                else:
                    continue
                if overlap > 0:
                    runs[name] = runs.get(name, 0) + overlap
    print(f"# nets with wires within {arguments.distance} um of the listed nets' wires, parallel run in um")
    for name in sorted(runs, key=lambda net: -runs[net]):
        print(f"{name} {runs[name] / units:.3f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="every net but the listed ones as special wiring")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.set_defaults(run=hold)
    command = commands.add_parser("extract", help="the listed nets of a routed DEF, as a DEF of their own")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--nets", required=True)
    command.set_defaults(run=extract)
    command = commands.add_parser("neighbours", help="nets that run beside the listed nets")
    command.add_argument("input")
    command.add_argument("--nets", required=True)
    command.add_argument("--distance", type=float, default=0.15)
    command.set_defaults(run=neighbours)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
