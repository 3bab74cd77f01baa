#!/usr/bin/env python3
# Corner-to-corner spacing of the touched nets' shapes on M2 and M3
#
#   openroad -python -exit scripts/check_corner_spacing.py -- DATABASE.odb --touched touched_nets.txt
#   openroad -python -exit scripts/check_corner_spacing.py -- ROUTED.def --lef TECH.lef ... --touched touched_nets.txt
#
# The router in the scratch session holds every other net as special wiring and does
# not apply the kit's convex corner rule against those shapes, so a new wire can end
# diagonally next to a held one. Each violation is written as a patch on the touched
# shape or a keepout beside the held corner, for the next pass.

import argparse
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clock_spacing import via_boxes, wire_boxes  # noqa: E402

# LEF58_CORNERSPACING CONVEXCORNER of the kit's technology LEF
CORNER_NM = {"M2": 20, "M3": 20}
BIN_NM = 1000
# A keepout is a 1 nm square whose near corner lies this far from the held corner,
# diagonally towards the new shape. The router keeps 18 nm from it, which puts a
# new corner on the next track more than 20 nm from the held one, and it blocks
# the track beside the held line end only there.
KEEPOUT_OFFSET_NM = 2


def parse_arguments():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser(description="corner spacing of touched nets")
    parser.add_argument("layout", help="final .odb, or a routed DEF with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--touched", required=True)
    parser.add_argument("--keepouts", help="file to which a keepout is appended for each violation")
    parser.add_argument("--max-report", type=int, default=100)
    return parser.parse_args(argv)


def fail(message):
    print("FAIL corner spacing: " + message)
    sys.exit(1)


def special_boxes(net):
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia()
                if via is None:
                    via = box.getBlockVia()
                if via is not None:
                    yield from via_boxes(box, via)
            elif box.getTechLayer() is not None:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def convex(box, corner, others):
    """Whether a corner of a box is a convex corner of its net's merged shape on the layer."""
    x, y, sx, sy = corner
    probes = [(x + sx, y + sy), (x + sx, y - sy), (x - sx, y + sy)]
    for other in others:
        if other is box:
            continue
        for px, py in probes:
            if other[0] < px < other[2] and other[1] < py < other[3]:
                return False
    return True


def facing_corner(box, other):
    """The corner of box that faces other diagonally, with its outward directions."""
    sx = 1 if other[0] >= box[2] else -1
    sy = 1 if other[1] >= box[3] else -1
    return (box[2] if sx > 0 else box[0], box[3] if sy > 0 else box[1], sx, sy)


def main():
    arguments = parse_arguments()
    db = odb.dbDatabase.create()
    if arguments.layout.endswith(".def"):
        if not arguments.lef:
            fail("a DEF needs --lef")
        for lef in arguments.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), arguments.layout)
    else:
        db = odb.read_db(db, arguments.layout)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail("no block in " + arguments.layout)
    block = db.getChip().getBlock()
    nm = block.getDbUnitsPerMicron() / 1000.0

    with open(arguments.touched) as stream:
        touched = {line.strip() for line in stream if line.strip()}
    if not touched:
        fail("no touched net in " + arguments.touched)

    # Shapes by net and layer, and in bins
    size = BIN_NM * nm
    shapes = {}
    bins = {layer: {} for layer in CORNER_NM}
    for net in block.getNets():
        name = net.getName()
        boxes = []
        if net.getWire() is not None:
            boxes += list(wire_boxes(net.getWire()))
        boxes += list(special_boxes(net))
        if name in touched and not boxes:
            fail("touched net %s has no wire" % name)
        for layer, box in boxes:
            if layer not in CORNER_NM:
                continue
            shapes.setdefault((name, layer), []).append(box)
            for column in range(int(box[0] // size), int(box[2] // size) + 1):
                for row in range(int(box[1] // size), int(box[3] // size) + 1):
                    bins[layer].setdefault((column, row), []).append((name, box))
    missing = touched - {name for name, _ in shapes}
    if len(missing) == len(touched):
        fail("no touched shape on %s" % ", ".join(CORNER_NM))

    violations = []
    checked = 0
    for layer, limit_nm in CORNER_NM.items():
        limit = limit_nm * nm
        seen = set()
        for (name, shape_layer), boxes in shapes.items():
            if shape_layer != layer or name not in touched:
                continue
            for box in boxes:
                for column in range(int((box[0] - limit) // size), int((box[2] + limit) // size) + 1):
                    for row in range(int((box[1] - limit) // size), int((box[3] + limit) // size) + 1):
                        for other_name, other in bins[layer].get((column, row), ()):
                            if other_name == name:
                                continue
                            key = (min(box, other), max(box, other))
                            if key in seen:
                                continue
                            seen.add(key)
                            dx = max(other[0] - box[2], box[0] - other[2])
                            dy = max(other[1] - box[3], box[1] - other[3])
                            if dx <= 0 or dy <= 0:
                                continue
                            checked += 1
                            gap = math.hypot(dx, dy)
                            if gap >= limit:
                                continue
                            own = facing_corner(box, other)
                            far = facing_corner(other, box)
                            if not convex(box, own, shapes[(name, layer)]):
                                continue
                            if not convex(other, far, shapes[(other_name, layer)]):
                                continue
                            violations.append((layer, gap / nm, name, other_name, far, box, other))

    print("check_corner_spacing: %s, %d touched nets, %d diagonal pairs within reach"
          % (arguments.layout, len(touched), checked))
    for layer, limit_nm in CORNER_NM.items():
        count = sum(1 for v in violations if v[0] == layer)
        print("check_corner_spacing: %s corner rule %d nm, %d below" % (layer, limit_nm, count))
    for layer, gap, name, other_name, (x, y, _, _), _, _ in sorted(violations)[:arguments.max_report]:
        print("  %s %.1f nm: %s and %s at %.3f %.3f um" % (layer, gap, name, other_name, x / (1000 * nm), y / (1000 * nm)))

    # Fixes for the next pass
    # Where the two shapes stand at least the layer's spacing apart on one axis, the
    # touched shape is lengthened on the other axis by a patch until it runs 2 nm
    # alongside the held one, so that the pair is held to the plain spacing, which it
    # keeps. Otherwise a keepout goes beside the held corner for the next route.
    if arguments.keepouts:
        near = KEEPOUT_OFFSET_NM * nm
        with open(arguments.keepouts, "a") as stream:
            for layer, _, name, _, (x, y, sx, sy), box, other in violations:
                spacing = db.getTech().findLayer(layer).getSpacing()
                dx = max(other[0] - box[2], box[0] - other[2])
                dy = max(other[1] - box[3], box[1] - other[3])
                patch = None
                if dx >= spacing:
                    if other[1] >= box[3]:
                        patch = (box[0], box[3] - nm, box[2], other[1] + 2 * nm)
                    else:
                        patch = (box[0], other[3] - 2 * nm, box[2], box[1] + nm)
                elif dy >= spacing:
                    if other[0] >= box[2]:
                        patch = (box[2] - nm, box[1], other[0] + 2 * nm, box[3])
                    else:
                        patch = (other[2] - 2 * nm, box[1], box[0] + nm, box[3])
                if patch is not None:
                    stream.write("PATCH %s %s %d %d %d %d\n" % (layer, name, *patch))
                    continue
                xs = sorted((x + sx * near, x + sx * (near + nm)))
                ys = sorted((y + sy * near, y + sy * (near + nm)))
                stream.write("%s %d %d %d %d\n" % (layer, xs[0], ys[0], xs[1], ys[1]))

    if violations:
        print("FAIL corner spacing: %d corners of touched shapes below the rule" % len(violations))
        sys.exit(1)
    print("check_corner_spacing: PASS")


main()
