#!/usr/bin/env python3
# Reserved M7 tracks: no block shape within 48 nm of a reserved track's centre.
#
# Run under OpenROAD's Python:
#   openroad -python -exit scripts/check_m7_tracks.py -- DATABASE.odb
#   openroad -python -exit scripts/check_m7_tracks.py -- --lef TECH.lef --lef CELLS.lef DESIGN.def
#
# Exit status 0 only when every M7 shape was read and none is too close.

import argparse
import sys

import odb

TRACK_OFFSET_NM = 16
TRACK_PITCH_NM = 64
RESERVED_EVERY = 3
KEEPOUT_NM = 48
LAYER = "M7"


def parse_arguments():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser(description="reserved M7 track check")
    parser.add_argument("design", help=".odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, technology first")
    parser.add_argument("--max-report", type=int, default=20)
    return parser.parse_args(argv)


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.design.endswith(".odb"):
        db = odb.read_db(db, arguments.design)
    else:
        if not arguments.lef:
            sys.exit("check_m7_tracks: a DEF needs --lef files")
        tech = None
        libraries = []
        for index, path in enumerate(arguments.lef):
            if index == 0:
                library = odb.read_lef(db, path)
                tech = db.getTech()
            else:
                library = odb.read_lef(db, path)
            libraries.append(library)
        odb.read_def(tech, arguments.design)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit("check_m7_tracks: FAIL, no block in " + arguments.design)
    return db


class TrackChecker:
    def __init__(self, block, layer):
        self.block = block
        self.layer = layer
        dbu = block.getDbUnitsPerMicron()
        self.offset = TRACK_OFFSET_NM * dbu // 1000
        self.pitch = TRACK_PITCH_NM * RESERVED_EVERY * dbu // 1000
        self.keepout = KEEPOUT_NM * dbu // 1000
        self.half_track = 16 * dbu // 1000
        self.dbu = dbu
        self.counts = {}
        self.violations = []
        self.reservations = 0

    def nearest_reserved(self, x_low, x_high):
        centre = (x_low + x_high) // 2
        index = round((centre - self.offset) / self.pitch)
        candidates = [self.offset + (index + step) * self.pitch for step in (-1, 0, 1)]
        best = None
        for track in candidates:
            if x_low <= track <= x_high:
                distance = 0
            else:
                distance = min(abs(x_low - track), abs(x_high - track))
            if best is None or distance < best[0]:
                best = (distance, track)
        return best

    def check(self, kind, owner, x_low, y_low, x_high, y_high):
        self.counts[kind] = self.counts.get(kind, 0) + 1
        distance, track = self.nearest_reserved(x_low, x_high)
        if distance < self.keepout:
            self.violations.append((kind, owner, x_low, y_low, x_high, y_high, track, distance))

    def is_reservation(self, box):
        # A routing blockage drawn exactly on a reserved track is the reservation itself.
        distance, track = self.nearest_reserved(box.xMin(), box.xMax())
        centred = box.xMin() + box.xMax() == 2 * track
        return distance == 0 and centred and box.xMax() - box.xMin() <= 2 * self.half_track

    def um(self, value):
        return value / self.dbu


def via_boxes(shape, via, layer):
    """Boxes on one layer of a placed via, from the via's definition moved to the shape's outline."""
    outline = via.getBBox()
    x_shift = shape.xMin() - outline.xMin()
    y_shift = shape.yMin() - outline.yMin()
    boxes = []
    for box in via.getBoxes():
        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
            boxes.append((box.xMin() + x_shift, box.yMin() + y_shift, box.xMax() + x_shift, box.yMax() + y_shift))
    return boxes


def check_net_wires(checker):
    for net in checker.block.getNets():
        wire = net.getWire()
        if wire is not None:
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
                        for x_low, y_low, x_high, y_high in via_boxes(shape, via, checker.layer):
                            checker.check("signal via", net.getName(), x_low, y_low, x_high, y_high)
                    elif shape.getTechLayer() is not None and shape.getTechLayer().getName() == checker.layer:
                        checker.check("signal wire", net.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        for special_wire in net.getSWires():
            for box in special_wire.getWires():
                if box.isVia():
                    via = box.getTechVia()
                    if via is None:
                        via = box.getBlockVia()
                    for x_low, y_low, x_high, y_high in via_boxes(box, via, checker.layer):
                        checker.check("supply via", net.getName(), x_low, y_low, x_high, y_high)
                elif box.getTechLayer() is not None and box.getTechLayer().getName() == checker.layer:
                    checker.check("supply wire", net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_pins(checker):
    for terminal in checker.block.getBTerms():
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == checker.layer:
                    checker.check("block pin", terminal.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_obstructions(checker):
    for obstruction in checker.block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != checker.layer:
            continue
        if checker.is_reservation(box):
            checker.reservations += 1
            continue
        checker.check("obstruction", "block", box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_instances(checker):
    for instance in checker.block.getInsts():
        master = instance.getMaster()
        transform = instance.getTransform()
        boxes = []
        for box in master.getObstructions():
            boxes.append(("cell obstruction", box))
        for terminal in master.getMTerms():
            for pin in terminal.getMPins():
                for box in pin.getGeometry():
                    boxes.append(("cell pin", box))
        for kind, box in boxes:
            if box.getTechLayer() is None or box.getTechLayer().getName() != checker.layer:
                continue
            # The Python binding applies a transform to points only.
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            x_low, x_high = sorted((low.x(), high.x()))
            y_low, y_high = sorted((low.y(), high.y()))
            checker.check(kind, instance.getName(), x_low, y_low, x_high, y_high)


def main():
    arguments = parse_arguments()
    db = load(arguments)
    block = db.getChip().getBlock()
    if db.getTech().findLayer(LAYER) is None:
        sys.exit("check_m7_tracks: FAIL, the technology has no layer " + LAYER)

    checker = TrackChecker(block, LAYER)
    check_net_wires(checker)
    check_pins(checker)
    check_obstructions(checker)
    check_instances(checker)

    die = block.getDieArea()
    print("check_m7_tracks: design %s, die %.3f x %.3f um" % (block.getName(), checker.um(die.dx()), checker.um(die.dy())))
    print("check_m7_tracks: reserved tracks at x = %.3f + %.3f k um, keep-out %.3f um" %
          (checker.um(checker.offset), checker.um(checker.pitch), checker.um(checker.keepout)))
    for kind in sorted(checker.counts):
        print("check_m7_tracks: %6d %s shapes on %s" % (checker.counts[kind], kind, LAYER))
    print("check_m7_tracks: %6d reservation blockages" % checker.reservations)
    for kind, owner, x_low, y_low, x_high, y_high, track, distance in checker.violations[:arguments.max_report]:
        print("check_m7_tracks: violation %s of %s at (%.3f %.3f) (%.3f %.3f), %.3f um from the reserved track at x = %.3f" %
              (kind, owner, checker.um(x_low), checker.um(y_low), checker.um(x_high), checker.um(y_high),
               checker.um(distance), checker.um(track)))
    if checker.violations:
        print("check_m7_tracks: FAIL, %d shapes too close to reserved tracks" % len(checker.violations))
        sys.exit(1)
    print("check_m7_tracks: PASS")


main()
