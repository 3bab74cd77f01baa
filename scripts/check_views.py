#!/usr/bin/env python3
"""Hold the hand-off views to each other: GDS against LEF, LEF against Liberty and netlist."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as kdb

# Coordinates are compared in steps of 0.25 nm, the GDS grid.
STEPS_PER_UM = 4000


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder holding DESIGN.gds, .lef, .v and _ss/_ff.lib")
    parser.add_argument("--design", default="valleybrook")
    parser.add_argument("--lef", help="abstract to check in place of the one in --views")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--settings", required=True, help="flow settings holding the M7 reservation")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--max-report", type=int, default=10)
    return parser.parse_args()


def steps(value):
    return int(round(float(value) * STEPS_PER_UM))


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(m7_\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    needed = ("m7_track_offset", "m7_track_pitch", "m7_reserve_every", "m7_reserve_clearance")
    missing = [name for name in needed if name not in values]
    if missing:
        sys.exit("check_views: %s lacks %s" % (path, ", ".join(missing)))
    return values


def read_layer_map(path):
    """Layer name to (layer, datatype) for drawn, pin and label shapes, from the .lyt's LEF/DEF map."""
    text = open(path).read()
    mapping = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        mapping[name] = (int(layer), int(datatype))
    if "DIEAREA" not in mapping or "M1.PIN" not in mapping:
        sys.exit("check_views: no LEF/DEF layer map in " + path)
    return mapping


def read_lef(path, design):
    """The macro's size, origin, foreign name, pins and obstructions."""
    tokens = []
    for line in open(path):
        tokens.extend(line.split("#")[0].replace(";", " ; ").split())
    macro = {"pins": {}, "obstructions": defaultdict(list)}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens) and not (tokens[position] == "MACRO" and tokens[position + 1] == design):
        position += 1
    if position >= len(tokens):
        sys.exit("check_views: no MACRO %s in %s" % (design, path))
    position += 2
    macro["name"] = design
    section = None
    pin = None
    layer = None
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and section is None:
            break
        if word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[position + 1]] = pin
            section = "PIN"
            position += 2
        elif word == "OBS":
            section = "OBS"
            position += 1
        elif word == "PORT":
            position += 1
        elif word == "END":
            if section == "PIN" and tokens[position + 1] in macro["pins"]:
                section = None
                position += 2
            elif section == "OBS":
                section = None
                position += 1
            else:
                position += 1
        elif word == "LAYER":
            layer = statement()[1]
        elif word == "RECT":
            box = tuple(steps(value) for value in statement()[1:5])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if section == "PIN":
                pin["shapes"].append((layer, box))
            elif section == "OBS":
                macro["obstructions"][layer].append(box)
        elif word in ("SIZE", "ORIGIN", "FOREIGN", "DIRECTION", "USE", "CLASS", "SYMMETRY", "SITE"):
            words = statement()
            if word == "SIZE":
                macro["size"] = (steps(words[1]), steps(words[3]))
            elif word == "ORIGIN":
                macro["origin"] = (steps(words[1]), steps(words[2]))
            elif word == "FOREIGN":
                macro["foreign"] = words[1]
            elif word == "DIRECTION" and section == "PIN":
                pin["direction"] = words[1]
            elif word == "USE" and section == "PIN":
                pin["use"] = words[1]
        else:
            statement()
    return macro


def read_liberty_pins(path, design):
    text = open(path).read()
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(design), text)
    if match is None:
        return None
    pins = {}
    for name, body in re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[match.end():]):
        pins[name] = body
    return pins


def read_netlist_ports(path, design):
    text = open(path).read()
    match = re.search(r"module\s+%s\s*\((.*?)\);(.*?)endmodule" % re.escape(design), text, re.S)
    if match is None:
        return None
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    return ports


def to_steps(layout, value):
    return int(round(value * layout.dbu * STEPS_PER_UM))


def box_steps(layout, box):
    return (to_steps(layout, box.left), to_steps(layout, box.bottom), to_steps(layout, box.right), to_steps(layout, box.top))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


class Report:
    def __init__(self, limit):
        self.limit = limit
        self.failures = defaultdict(list)
        self.notes = []

    def fail(self, item, text):
        self.failures[item].append(text)

    def note(self, text):
        self.notes.append(text)

    def finish(self):
        for text in self.notes:
            print("check_views: " + text)
        for item in sorted(self.failures):
            lines = self.failures[item]
            print("FAIL %s: %d findings" % (item, len(lines)))
            for text in lines[:self.limit]:
                print("  " + text)
        if self.failures:
            print("check_views: %d failed" % len(self.failures))
            return 1
        print("check_views: PASS")
        return 0


def um(value):
    return "%.3f" % (value / STEPS_PER_UM)


def reserved_track_violations(shapes, width, settings):
    """Shapes, as (owner, box), that come nearer than the clearance to a reserved M7 track."""
    offset = steps(settings["m7_track_offset"])
    pitch = steps(settings["m7_track_pitch"] * settings["m7_reserve_every"])
    clearance = steps(settings["m7_reserve_clearance"])
    found = []
    for owner, box in shapes:
        first = (box[0] - clearance - offset) // pitch
        for index in range(max(first, 0), (box[2] + clearance - offset) // pitch + 1):
            centre = offset + index * pitch
            if centre > width:
                break
            if box[0] < centre + clearance and box[2] > centre - clearance:
                found.append((owner, box, centre))
                break
    return found, (width - offset) // pitch + 1


def main():
    arguments = parse_arguments()
    design = arguments.design
    views = arguments.views.rstrip("/")
    lef_path = arguments.lef or "%s/%s.lef" % (views, design)
    settings = read_settings(arguments.settings)
    layer_map = read_layer_map(arguments.tech)
    report = Report(arguments.max_report)

    macro = read_lef(lef_path, design)
    layout = kdb.Layout()
    layout.read("%s/%s.gds" % (views, design))
    top = layout.cell(design)
    if top is None:
        sys.exit("check_views: no cell %s in the GDS" % design)

    # Outline
    width, height = macro.get("size", (0, 0))
    outline = (0, 0, width, height)
    if macro.get("origin", (0, 0)) != (0, 0):
        report.fail("outline", "LEF ORIGIN is not 0 0")
    if macro.get("foreign", design) != design:
        report.fail("outline", "LEF FOREIGN names %s, the GDS cell is %s" % (macro.get("foreign"), design))
    die_index = layout.find_layer(*layer_map["DIEAREA"])
    die_boxes = [] if die_index is None else [box_steps(layout, shape.bbox()) for shape in top.shapes(die_index).each()]
    if die_boxes != [outline]:
        report.fail("outline", "LEF SIZE %s x %s, GDS die area %s" %
                    (um(width), um(height), ", ".join("(%s %s %s %s)" % tuple(map(um, box)) for box in die_boxes) or "missing"))
    extent = box_steps(layout, top.bbox())
    if not covers(outline, extent):
        report.fail("outline", "GDS shapes reach (%s %s %s %s), beyond the outline" % tuple(map(um, extent)))
    report.note("outline %s x %s um, LEF and GDS" % (um(width), um(height)))

    # Pin shapes, layer by layer, and the labels that name them
    metal_layers = sorted({name.split(".")[0] for name in layer_map if name.endswith(".PIN")})
    lef_pins = macro["pins"]
    lef_by_layer = defaultdict(list)
    for name, pin in lef_pins.items():
        for layer, box in pin["shapes"]:
            lef_by_layer[layer].append(box)
    labels = defaultdict(list)
    shape_count = 0
    for layer in metal_layers:
        pin_index = layout.find_layer(*layer_map[layer + ".PIN"])
        gds_boxes = []
        if pin_index is not None:
            gds_boxes = sorted(box_steps(layout, shape.bbox()) for shape in top.shapes(pin_index).each() if shape.is_box() or shape.is_polygon())
        lef_boxes = sorted(lef_by_layer.get(layer, []))
        shape_count += len(gds_boxes)
        if gds_boxes != lef_boxes:
            only_gds = sorted(set(gds_boxes) - set(lef_boxes))
            only_lef = sorted(set(lef_boxes) - set(gds_boxes))
            for box in only_gds:
                report.fail("pin_shapes", "%s pin shape (%s %s %s %s) in the GDS only" % ((layer,) + tuple(map(um, box))))
            for box in only_lef:
                report.fail("pin_shapes", "%s pin shape (%s %s %s %s) in the LEF only" % ((layer,) + tuple(map(um, box))))
            if not only_gds and not only_lef:
                report.fail("pin_shapes", "%s pin shapes differ in number, %d in the GDS and %d in the LEF" %
                            (layer, len(gds_boxes), len(lef_boxes)))
        label_index = layout.find_layer(*layer_map[layer + ".LABEL"])
        if label_index is not None:
            for shape in top.shapes(label_index).each(kdb.Shapes.STexts):
                text = shape.text
                labels[text.string].append((layer, to_steps(layout, text.x), to_steps(layout, text.y)))
    report.note("%d pin shapes on %d layers in each of LEF and GDS" % (shape_count, len(metal_layers)))

    for name in sorted(set(labels) - set(lef_pins)):
        report.fail("pin_names", "GDS label %s names no LEF pin" % name)
    for name in sorted(set(lef_pins) - set(labels)):
        report.fail("pin_names", "LEF pin %s has no label in the GDS" % name)
    for name in sorted(set(labels) & set(lef_pins)):
        for layer, x, y in labels[name]:
            boxes = [box for pin_layer, box in lef_pins[name]["shapes"] if pin_layer == layer]
            if not any(inside(box, x, y) for box in boxes):
                report.fail("pin_shapes", "GDS label %s at (%s %s) on %s lies on no %s shape of the LEF" %
                            (name, um(x), um(y), layer, name))

    # Supply pins on the straps of the top supply layer
    supply = arguments.supply_layer
    supply_index = layout.find_layer(*layer_map[supply])
    straps = []
    if supply_index is not None:
        straps = [box_steps(layout, shape.bbox()) for shape in top.shapes(supply_index).each()]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None:
            report.fail("supply_pins", "LEF has no pin %s" % name)
            continue
        if pin["use"] != use:
            report.fail("supply_pins", "LEF pin %s has USE %s, not %s" % (name, pin["use"], use))
        boxes = [box for layer, box in pin["shapes"] if layer == supply]
        if not boxes:
            report.fail("supply_pins", "LEF pin %s has no %s shape" % (name, supply))
        report.note("%s: %d %s straps as LEF pin shapes" % (name, len(boxes), supply))
    supply_boxes = [box for name in ("VDD", "VSS") if name in lef_pins
                    for layer, box in lef_pins[name]["shapes"] if layer == supply]
    for box in straps:
        if not any(covers(pin_box, box) for pin_box in supply_boxes):
            report.fail("supply_pins", "GDS %s strap (%s %s %s %s) is no VDD or VSS pin of the LEF" % ((supply,) + tuple(map(um, box))))
    if not straps:
        report.fail("supply_pins", "GDS has no %s strap" % supply)

    # Pins must stay reachable: no obstruction over a pin on its own layer.
    for name, pin in sorted(lef_pins.items()):
        for layer, box in pin["shapes"]:
            blocked = [obstruction for obstruction in macro["obstructions"].get(layer, []) if overlaps(obstruction, box)]
            if blocked:
                report.fail("pins_clear", "%s shape (%s %s %s %s) on %s lies under an obstruction" %
                            ((name,) + tuple(map(um, box)) + (layer,)))

    # Reserved M7 tracks, in the LEF and in the whole GDS hierarchy
    lef_shapes = [("LEF obstruction", box) for box in macro["obstructions"].get("M7", [])]
    lef_shapes += [("LEF pin " + name, box) for name, pin in lef_pins.items() for layer, box in pin["shapes"] if layer == "M7"]
    m7_index = layout.find_layer(*layer_map["M7"])
    gds_shapes = []
    if m7_index is not None:
        iterator = top.begin_shapes_rec(m7_index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            gds_shapes.append(("GDS shape in " + iterator.cell().name, box_steps(layout, box)))
            iterator.next()
    violations, tracks = reserved_track_violations(lef_shapes + gds_shapes, width, settings)
    for owner, box, centre in violations:
        report.fail("m7_tracks", "%s (%s %s %s %s) is within %.3f um of the reserved track at x = %s" %
                    ((owner,) + tuple(map(um, box)) + (settings["m7_reserve_clearance"], um(centre))))
    report.note("%d reserved M7 tracks, %d LEF and %d GDS shapes on M7" % (tracks, len(lef_shapes), len(gds_shapes)))

    # Names and directions in the LEF, both Liberty views and the netlist
    lef_directions = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for corner in ("ss", "ff"):
        liberty = read_liberty_pins("%s/%s_%s.lib" % (views, design, corner), design)
        if liberty is None:
            report.fail("liberty_pins", "no cell %s in the %s view" % (design, corner))
            continue
        liberty = {name: direction for name, direction in liberty.items() if name not in ("VDD", "VSS")}
        for name in sorted(set(lef_directions) ^ set(liberty)):
            report.fail("liberty_pins", "%s is a pin of the %s only" % (name, "LEF" if name in lef_directions else corner + " Liberty"))
        for name in sorted(set(lef_directions) & set(liberty)):
            if lef_directions[name].lower() != liberty[name].lower():
                report.fail("liberty_pins", "%s is %s in the LEF and %s in the %s Liberty" %
                            (name, lef_directions[name], liberty[name], corner))
    netlist = read_netlist_ports("%s/%s.v" % (views, design), design)
    if netlist is None:
        report.fail("netlist_ports", "no module %s in the netlist" % design)
    else:
        for name in sorted(set(lef_directions) ^ set(netlist)):
            report.fail("netlist_ports", "%s is a port of the %s only" % (name, "LEF" if name in lef_directions else "netlist"))
        for name in sorted(set(lef_directions) & set(netlist)):
            if lef_directions[name].lower() != netlist[name]:
                report.fail("netlist_ports", "%s is %s in the LEF and %s in the netlist" % (name, lef_directions[name], netlist[name]))
    report.note("%d signal pins in the LEF" % len(lef_directions))

    sys.exit(report.finish())


main()
