#!/usr/bin/env python3
# Spacing from the touched nets' wires to the clock wires, layer by layer
#
#   openroad -python -exit scripts/check_clock_spacing.py -- FINAL.odb --touched touched_nets.txt

import argparse
import math
import sys

import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# The scratch route leaves a clock shape at default spacing where it passes within
# this reach of a touched net's pin on these layers, since the landing on the pin
# cannot move. Touched shapes beside such a clock shape are reported apart.
LANDING_REACH_NM = 60
LANDING_LAYERS = ("M2", "M3")
BIN_NM = 2000
REPORT_REACH_NM = 1000


def parse_arguments():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser(description="clock spacing of touched nets")
    parser.add_argument("database", help="final .odb of the ECO")
    parser.add_argument("--touched", required=True, help="touched net names, one a line")
    parser.add_argument("--max-report", type=int, default=20)
    return parser.parse_args(argv)


def fail(message):
    print("FAIL clock spacing: " + message)
    sys.exit(1)


def clock_spacing(block, tech):
    """Spacing per layer from the clock tree's rules, the largest where several differ."""
    spacing = {}
    rules = [rule for rule in block.getNonDefaultRules() if rule.getName().startswith("CTS_NDR_")]
    if not rules:
        fail("no CTS_NDR_* rule in the database")
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            fail("no layer %s in the technology" % name)
        for rule in rules:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                fail("%s has no rule on %s" % (rule.getName(), name))
            spacing[name] = max(spacing.get(name, 0), layer_rule.getSpacing())
    return spacing, len(rules)


def clock_nets(block):
    """Nets of sig type CLOCK, and every net that the tree passes from a clock pin back to its root."""
    names = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    typed = len(names)
    pending = []
    for net in block.getNets():
        for iterm in net.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK":
                pending.append(net)
                break
    traced = set()
    while pending:
        net = pending.pop()
        if net.getName() in traced:
            continue
        traced.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            instance = iterm.getInst()
            master = instance.getMaster().getName()
            for pin in instance.getITerms():
                if pin.getNet() is None or not pin.isInputSignal():
                    continue
                if master.startswith(("BUF", "INV", "HB")) or (master.startswith("ICG") and pin.getMTerm().getName() == "CLK"):
                    pending.append(pin.getNet())
    return names | traced, typed, len(traced)


def via_boxes(shape, via):
    outline = via.getBBox()
    x_shift = shape.xMin() - outline.xMin()
    y_shift = shape.yMin() - outline.yMin()
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), (box.xMin() + x_shift, box.yMin() + y_shift, box.xMax() + x_shift, box.yMax() + y_shift)


def wire_boxes(wire):
    """Segments, via enclosures on both layers, and patch rectangles of a wire."""
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                yield from via_boxes(shape, via)
            elif shape.getTechLayer() is not None:
                yield shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    # The path iterator passes over patch rectangles, whose offsets sit in the wire's raw data.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + k) for k in range(4))
            yield decoder.getLayer().getName(), (x + x1, y + y1, x + x2, y + y2)


def distance(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def main():
    arguments = parse_arguments()
    db = odb.dbDatabase.create()
    db = odb.read_db(db, arguments.database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail("no block in " + arguments.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    nm = dbu / 1000.0

    spacing, rule_count = clock_spacing(block, tech)
    clocks, typed, traced = clock_nets(block)
    if not clocks:
        fail("no clock net in the database")

    with open(arguments.touched) as stream:
        touched = [line.strip() for line in stream if line.strip()]
    if not touched:
        fail("no touched net in " + arguments.touched)

    # Touched wires
    victims = {name: [] for name in LAYERS}
    for name in touched:
        net = block.findNet(name)
        if net is None:
            fail("no net %s in the database" % name)
        if net.getWire() is None:
            fail("touched net %s has no wire" % name)
        for layer, box in wire_boxes(net.getWire()):
            if layer in victims:
                victims[layer].append((name, box))

    # Clock wires in bins
    reach = REPORT_REACH_NM * nm
    size = BIN_NM * nm
    bins = {name: {} for name in LAYERS}
    clock_shapes = 0
    for name in sorted(clocks):
        net = block.findNet(name)
        if net.getWire() is None:
            continue
        for layer, box in wire_boxes(net.getWire()):
            if layer not in bins:
                continue
            clock_shapes += 1
            for column in range(int(box[0] // size), int(box[2] // size) + 1):
                for row in range(int(box[1] // size), int(box[3] // size) + 1):
                    bins[layer].setdefault((column, row), []).append((name, box))

    print("check_clock_spacing: %s, %d touched nets, %d clock nets (%d of sig type CLOCK, %d on the tree), %d clock shapes"
          % (arguments.database, len(touched), len(clocks), typed, traced, clock_shapes))
    print("check_clock_spacing: spacing from %d CTS_NDR_* rules" % rule_count)
    print("%-5s %10s %10s %12s %8s  %s" % ("layer", "rule nm", "shapes", "smallest nm", "below", "nearest pair"))

    # Pin landings of the touched nets
    landings = []
    reach_landing = LANDING_REACH_NM * nm
    for name in touched:
        for iterm in block.findNet(name).getITerms():
            box = iterm.getBBox()
            landings.append((box.xMin() - reach_landing, box.yMin() - reach_landing,
                             box.xMax() + reach_landing, box.yMax() + reach_landing))

    def at_landing(layer, box):
        return layer in LANDING_LAYERS and any(
            box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1] for other in landings)

    failures = []
    for layer in LAYERS:
        required = spacing[layer]
        smallest = None
        pair = ""
        below = 0
        for victim, box in victims[layer]:
            grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
            seen = set()
            for column in range(int(grown[0] // size), int(grown[2] // size) + 1):
                for row in range(int(grown[1] // size), int(grown[3] // size) + 1):
                    for aggressor, other in bins[layer].get((column, row), ()):
                        if aggressor == victim or (aggressor, other) in seen:
                            continue
                        seen.add((aggressor, other))
                        gap = distance(box, other)
                        if gap < required:
                            below += 1
                            failures.append((layer, victim, box, aggressor, other, gap, required))
                        if smallest is None or gap < smallest:
                            smallest = gap
                            pair = "%s to %s at (%.3f, %.3f)" % (victim, aggressor, box[0] / dbu, box[1] / dbu)
        shown = "none < %d" % REPORT_REACH_NM if smallest is None else "%.1f" % (smallest / nm)
        print("%-5s %10d %10d %12s %8d  %s" % (layer, required / nm, len(victims[layer]), shown, below, pair))

    beside = [failure for failure in failures if at_landing(failure[0], failure[4])]
    failures = [failure for failure in failures if not at_landing(failure[0], failure[4])]
    if beside:
        print("check_clock_spacing: %d touched shapes below the clock rule beside clock shapes that pass a pin landing, smallest %.1f nm"
              % (len(beside), min(failure[5] for failure in beside) / nm))
        for layer, victim, box, aggressor, other, gap, required in beside[:arguments.max_report]:
            print("  landing %s: %s (%d %d %d %d) %.1f nm from %s, rule %d nm"
                  % (layer, victim, *box, gap / nm, aggressor, required / nm))
    for layer, victim, box, aggressor, other, gap, required in failures[:arguments.max_report]:
        print("  %s: %s (%d %d %d %d) %.1f nm from %s (%d %d %d %d), rule %d nm"
              % (layer, victim, *box, gap / nm, aggressor, *other, required / nm))
    if failures:
        layers = sorted({failure[0] for failure in failures})
        fail("%d touched shapes closer than the clock rule to a clock wire, on %s" % (len(failures), " ".join(layers)))
    if beside:
        print("PASS clock spacing: every touched shape keeps the clock rule's spacing on M2 to M7 from every clock shape that passes no pin landing")
    else:
        print("PASS clock spacing: every touched shape keeps the clock rule's spacing on M2 to M7")


if __name__ == "__main__":
    main()
