#!/usr/bin/env python3
# Copy of a database with the connections of a change file made, for the spare report's own tests
#   openroad -python -exit tests/cases/spare_change_apply.py -- DATABASE.odb CHANGE.txt COPY.odb
#
# Only connections change. Wires are left as they are, because the spare report reads
# the netlist alone.

import sys

import odb

argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
if len(argv) != 3:
    sys.exit("spare_change_apply: usage: spare_change_apply.py -- DATABASE.odb CHANGE.txt COPY.odb")
database, change, copy = argv
db = odb.read_db(odb.dbDatabase.create(), database)
if db is None or db.getChip() is None:
    sys.exit("spare_change_apply: cannot read %s" % database)
block = db.getChip().getBlock()

made = 0
with open(change) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        instance = block.findInst(fields[0])
        if instance is None:
            sys.exit("spare_change_apply: no instance %s" % fields[0])
        instance.setDoNotTouch(False)
        for field in fields[3:]:
            pin, name = field.split("=")
            iterm = instance.findITerm(pin)
            net = block.findNet(name) or odb.dbNet_create(block, name)
            if iterm.getNet() is not None:
                if iterm.getNet().getName() == name:
                    continue
                iterm.getNet().setDoNotTouch(False)
                iterm.disconnect()
            net.setDoNotTouch(False)
            iterm.connect(net)
            made += 1

print("spare_change_apply: %d pins moved" % made)
odb.write_db(db, copy)
