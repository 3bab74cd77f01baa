#!/usr/bin/env python3
# Planted faults: a touched net's wire put a given gap from the nearest long clock wire on M2
#
#   openroad -python -exit tests/cases/clock_spacing_faults.py -- FINAL.odb touched_nets.txt FAULTY.odb [--gap NM]

import argparse
import sys

import odb

LAYER = "M2"
LENGTH_NM = 400


def main():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser(description="planted clock spacing fault")
    parser.add_argument("source")
    parser.add_argument("touched")
    parser.add_argument("target")
    parser.add_argument("--gap", type=int, default=28, help="edge gap to the clock wire in nm")
    arguments = parser.parse_args(argv)

    db = odb.dbDatabase.create()
    db = odb.read_db(db, arguments.source)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(LAYER)
    nm = block.getDbUnitsPerMicron() // 1000
    with open(arguments.touched) as stream:
        touched = [line.strip() for line in stream if line.strip()]
    net = block.findNet(touched[0])
    if net is None or net.getWire() is None:
        sys.exit("clock_spacing_faults: no routed net " + touched[0])

    # The clock segment on M2, long enough for the planted wire, nearest to the
    # touched net, so that the router's check over that net's area sees it too.
    anchor = net.getTermBBox()
    anchor_x = (anchor.xMin() + anchor.xMax()) // 2
    anchor_y = (anchor.yMin() + anchor.yMax()) // 2
    # A clock segment that passes no touched pin's landing, which the check reports apart
    landings = []
    for name in touched:
        for iterm in block.findNet(name).getITerms():
            pin = iterm.getBBox()
            landings.append((pin.xMin() - 200 * nm, pin.yMin() - 200 * nm, pin.xMax() + 200 * nm, pin.yMax() + 200 * nm))
    best = None
    for clock in block.getNets():
        if clock.getSigType() != "CLOCK" or clock.getWire() is None or clock.getName() in touched:
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(clock.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia() or shape.getTechLayer() is None or shape.getTechLayer().getName() != LAYER:
                    continue
                if shape.xMax() - shape.xMin() < LENGTH_NM * nm:
                    continue
                middle = (shape.xMin() + shape.xMax()) // 2
                planted = (middle - LENGTH_NM * nm // 2, shape.yMax(), middle + LENGTH_NM * nm // 2, shape.yMax() + 100 * nm)
                whole = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax() + 100 * nm)
                if any(whole[0] < other[2] and whole[2] > other[0] and whole[1] < other[3] and whole[3] > other[1]
                       for other in landings):
                    continue
                reach = abs(middle - anchor_x) + abs(shape.yMax() - anchor_y)
                if best is None or reach < best[0]:
                    best = (reach, clock.getName(), odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if best is None:
        sys.exit("clock_spacing_faults: no clock wire on " + LAYER)
    _, clock_name, box = best

    # New path on the touched net, just above the clock segment
    half_width = layer.getWidth() // 2
    y = box.yMax() + arguments.gap * nm + half_width
    x = (box.xMin() + box.xMax()) // 2 - LENGTH_NM * nm // 2
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + LENGTH_NM * nm, y)
    encoder.end()
    print("clock_spacing_faults: %s on %s from (%d, %d) to (%d, %d), %d nm from %s"
          % (net.getName(), LAYER, x, y, x + LENGTH_NM * nm, y, arguments.gap, clock_name))
    odb.write_db(db, arguments.target)


if __name__ == "__main__":
    main()
