#!/usr/bin/env python3
# Copy of a database with one filler cell moved by one site, for check-base-bad
#   openroad -python -exit tests/cases/base_faults.py -- DATABASE.odb COPY.odb

import sys

import odb

argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
if len(argv) != 2:
    sys.exit("base_faults: usage: base_faults.py -- DATABASE.odb COPY.odb")
db = odb.read_db(odb.dbDatabase.create(), argv[0])
if db is None or db.getChip() is None:
    sys.exit("base_faults: cannot read %s" % argv[0])
block = db.getChip().getBlock()

fillers = sorted((instance for instance in block.getInsts() if instance.getMaster().getType() == "CORE_SPACER"),
                 key=lambda instance: instance.getName())
if not fillers:
    sys.exit("base_faults: no filler cell in %s" % argv[0])
filler = fillers[len(fillers) // 2]
row = next(row for row in block.getRows() if row.getBBox().yMin() == filler.getLocation()[1])
step = row.getSite().getWidth()

x, y = filler.getLocation()
filler.setLocation(x + step, y)
print("base_faults: %s (%s) moved from (%d, %d) to (%d, %d)"
      % (filler.getName(), filler.getMaster().getName(), x, y, *filler.getLocation()))
odb.write_db(db, argv[1])
