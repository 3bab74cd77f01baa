#!/usr/bin/env python3
# Plants a touched wire on M3 whose corner lies diagonally within the 20 nm corner rule of a held wire
#   openroad -python -exit tests/cases/corner_spacing_faults.py -- FINAL.odb touched_nets.txt FAULTY.odb FAULTY_TOUCHED.txt

import sys

import odb

argv = sys.argv[sys.argv.index("--") + 1:]
source, touched_file, target, target_touched = argv
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
layer = db.getTech().findLayer("M3")
touched = [line.strip() for line in open(touched_file) if line.strip()]

# A vertical M3 segment of a held net, far from the die's edge
held = None
for net in block.getNets():
    if net.getName() in touched or net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path) and held is None:
        while iterator.getNextShape(shape):
            box = shape.shape
            if not box.isVia() and box.getTechLayer() == layer and box.yMax() - box.yMin() > 200:
                held = (net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                break
    if held is not None:
        break
if held is None:
    sys.exit("corner_spacing_faults: no held M3 segment found")

# The planted wire is 18 nm wide with 9 nm end extensions, so its lower left
# corner lands 10 nm right of and 10 nm above the held segment's upper right corner.
name, x1, y1, x2, y2 = held
net = odb.dbNet.create(block, "corner_fault")
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x2 + 19, y2 + 19)
encoder.addPoint(x2 + 19, y2 + 119)
encoder.end()
odb.write_db(db, target)
with open(target_touched, "w") as stream:
    stream.write("\n".join(touched + ["corner_fault"]) + "\n")
print("corner_spacing_faults: corner_fault planted diagonally next to the corner of %s at %.3f %.3f um"
      % (name, x2 / 1000.0, y2 / 1000.0))
