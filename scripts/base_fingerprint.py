#!/usr/bin/env python3
# Fingerprint of the base layers: every placed instance and the design's shapes up to M1
#   openroad -python -exit scripts/base_fingerprint.py -- DATABASE.odb --write FILE
#   openroad -python -exit scripts/base_fingerprint.py -- DATABASE.odb --check FILE

import argparse
import bisect
import hashlib
import os
import sys

import odb

GROUPS = ("area", "instances", "instances_by_place", "special_wires", "signal_wires", "signal_vias",
          "obstructions", "blockages", "pins", "fill")
TOP_LAYER = "M1"
CHUNKS = 64
EXAMPLES = 3


def parse_arguments():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser(description="base layer fingerprint")
    parser.add_argument("database")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="FILE")
    mode.add_argument("--check", metavar="FILE")
    return parser.parse_args(argv)


def stop(text):
    print("FAIL base fingerprint: %s" % text)
    sys.exit(1)


def box_text(box):
    return "%d %d %d %d" % (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def collect(block, top_number):
    """Sorted records of every group."""
    records = {group: [] for group in GROUPS}

    def low(layer):
        return layer is not None and layer.getNumber() <= top_number

    records["area"].append("die " + box_text(block.getDieArea()))
    records["area"].append("core " + box_text(block.getCoreArea()))

    # The instances are kept twice, by name and by place, so that a difference is
    # reported as a range of names and a range of rows.

    for instance in block.getInsts():
        x, y = instance.getLocation()
        records["instances"].append("%s %s %d %d %s" % (instance.getName(), instance.getMaster().getName(), x, y, instance.getOrient()))
        records["instances_by_place"].append("y %09d x %09d %s %s %s" % (y, x, instance.getName(), instance.getMaster().getName(), instance.getOrient()))

    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if low(via.getBottomLayer()):
                        x, y = sbox.getViaXY()
                        records["special_wires"].append("%s via %s %d %d" % (net.getName(), via.getName(), x, y))
                elif low(sbox.getTechLayer()):
                    records["special_wires"].append("%s %s %s %s" % (net.getName(), sbox.getTechLayer().getName(), box_text(sbox), sbox.getWireShapeType()))

        # Signal shapes go by position alone. Flow-made net names (net1569, clock taps)
        # change with the flow scripts while the masks stay the same.
        wire = net.getWire()
        if wire is None:
            continue
        walk = odb.dbWirePathItr()
        walk.begin(wire)
        while walk.getNextPath(path):
            while walk.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    if low(via.getBottomLayer()):
                        records["signal_vias"].append("%s %s" % (via.getName(), box_text(item)))
                elif low(item.getTechLayer()):
                    records["signal_wires"].append("%s %s" % (item.getTechLayer().getName(), box_text(item)))

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if low(box.getTechLayer()):
            records["obstructions"].append("%s %s" % (box.getTechLayer().getName(), box_text(box)))

    # Placement blockages have no layer, but they hold cells off the base rows.
    for blockage in block.getBlockages():
        records["blockages"].append("%s soft %d density %g" % (box_text(blockage.getBBox()), blockage.isSoft(), blockage.getMaxDensity()))

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if low(box.getTechLayer()):
                    records["pins"].append("%s %s %s" % (bterm.getName(), box.getTechLayer().getName(), box_text(box)))

    for fill in block.getFills():
        if low(fill.getTechLayer()):
            rect = fill.getRect()
            records["fill"].append("%s %d %d %d %d" % (fill.getTechLayer().getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    for group in GROUPS:
        records[group].sort()
    return records


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def chunk_starts(lines):
    size = max(1, -(-len(lines) // CHUNKS))
    return [lines[k] for k in range(0, len(lines), size)]


def split(lines, starts):
    """Records by chunk, each chunk from its first record up to the next chunk's."""
    parts = [[] for _ in starts] or [[]]
    for line in lines:
        parts[max(0, bisect.bisect_right(starts, line) - 1)].append(line)
    return parts


def overall(hashes):
    return digest("%s %s" % (group, hashes[group]) for group in GROUPS)


def write(path, records, database):
    hashes = {group: digest(records[group]) for group in GROUPS}
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/base_fingerprint.py from the release 1.3 database (run 20, %s). Do not edit.\n"
                     % os.path.basename(database))
        handle.write("layers up_to %s\n" % TOP_LAYER)
        for group in GROUPS:
            handle.write("group %s %d %s\n" % (group, len(records[group]), hashes[group]))
        for group in GROUPS:
            starts = chunk_starts(records[group])
            for index, part in enumerate(split(records[group], starts)):
                if part:
                    handle.write("chunk %s %d %d %s %s\n" % (group, index, len(part), digest(part)[:16], starts[index]))
        handle.write("overall %s\n" % overall(hashes))
    print("base fingerprint: wrote %s" % path)
    for group in GROUPS:
        print("  %-18s %8d  %s" % (group, len(records[group]), hashes[group]))
    print("  overall %s" % overall(hashes))


def read(path):
    if not os.path.isfile(path):
        stop("no fingerprint file %s" % path)
    groups = {}
    chunks = {group: [] for group in GROUPS}
    total = None
    top = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ", 5)
            if fields[0] == "layers" and len(fields) == 3:
                top = fields[2]
            elif fields[0] == "group" and len(fields) == 4 and fields[1] in GROUPS:
                groups[fields[1]] = (int(fields[2]), fields[3])
            elif fields[0] == "chunk" and len(fields) == 6 and fields[1] in GROUPS:
                chunks[fields[1]].append((int(fields[2]), int(fields[3]), fields[4], fields[5]))
            elif fields[0] == "overall" and len(fields) == 2:
                total = fields[1]
            else:
                stop("unreadable line %d of %s: %s" % (number, path, line))
    missing = [group for group in GROUPS if group not in groups]
    if missing or total is None or top != TOP_LAYER:
        stop("%s is incomplete (groups missing: %s, overall %s, layers up to %s)"
             % (path, ", ".join(missing) or "none", "present" if total else "missing", top))
    return groups, chunks, total


def examples(group, lines, base_chunks):
    """Chunks of a group whose records differ, as ranges of records."""
    starts = [start for _, _, _, start in base_chunks]
    parts = split(lines, starts)
    found = []
    for position, (index, count, hashed, start) in enumerate(base_chunks):
        part = parts[position]
        if len(part) == count and digest(part)[:16] == hashed:
            continue
        end = starts[position + 1] if position + 1 < len(starts) else "the end"
        found.append("  %s chunk %d: %d records, base %d, from '%s' up to '%s'" % (group, index, len(part), count, start, end))
    return found


def check(path, records):
    groups, chunks, total = read(path)
    hashes = {group: digest(records[group]) for group in GROUPS}
    differ = [group for group in GROUPS if (len(records[group]), hashes[group]) != groups[group]]
    if not differ and overall(hashes) == total:
        for group in GROUPS:
            print("  %-18s %8d  %s" % (group, len(records[group]), hashes[group]))
        print("base fingerprint: PASS, overall %s" % total)
        return 0
    if not differ:
        differ = ["overall"]
    print("FAIL base fingerprint: %s differ from %s" % (", ".join(differ), path))
    for group in differ:
        if group == "overall":
            continue
        count, _ = groups[group]
        print("  %s: %d records, base %d" % (group, len(records[group]), count))
        for line in examples(group, records[group], chunks[group])[:EXAMPLES]:
            print(line)
    return 1


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.database):
        stop("no database %s" % arguments.database)
    db = odb.read_db(odb.dbDatabase.create(), arguments.database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop("cannot read %s" % arguments.database)
    top = db.getTech().findLayer(TOP_LAYER)
    if top is None:
        stop("no layer %s in %s" % (TOP_LAYER, arguments.database))
    records = collect(db.getChip().getBlock(), top.getNumber())
    if not records["instances"]:
        stop("no instance in %s" % arguments.database)

    if arguments.write:
        write(arguments.write, records, arguments.database)
        sys.exit(0)
    sys.exit(check(arguments.check, records))


main()
