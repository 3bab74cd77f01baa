#!/usr/bin/env python3
# Spare cells of a database: kinds, area, flops by clock, reach, and their connections
#   openroad -python -exit scripts/spare_report.py -- DATABASE.odb [--plan spares.plan] [--change change.txt]

import argparse
import collections
import os
import sys

import numpy
import odb

COUNT_RANGE = (500, 800)
FLOPS_MIN = 64
# Euclidean, from the centre of a row site to the mean centre of a cluster's cells
REACH_UM = 20.0
CLOCK_PORTS = ("clk", "axil_clk")
# Cells that a scan chain, scan enable or clock tree may pass on the way to its port
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")

failures = []


def fail(cause, text):
    failures.append("FAIL %s: %s" % (cause, text))


def parse_arguments():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser(description="spare cell report")
    parser.add_argument("database")
    parser.add_argument("--plan", help="plan written by the spares script, to count against")
    parser.add_argument("--change", help="change file naming the spares that a metal-only change uses")
    return parser.parse_args(argv)


def is_spare(instance):
    return instance.getName().startswith("spare_")


def cluster_of(instance):
    return instance.getName().rsplit("_", 1)[0]


def plain(name):
    return name.replace("\\", "")


def read_change(path, block):
    """Used spares from a change file: name to (master, role, {pin: net})."""
    if not os.path.isfile(path):
        print("FAIL change: no file %s" % path)
        sys.exit(1)
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = "%s line %d" % (path, number)

            # A base cell's pin moved to a net of the change
            if fields[0] == "rewire":
                instance = block.findInst(fields[1]) if len(fields) > 2 else None
                if instance is None or is_spare(instance):
                    fail("change", "%s is not rewire BASE_INSTANCE PIN=NET ...: %s" % (where, line.strip()))
                    continue
                for field in fields[2:]:
                    pin, _, net = field.partition("=")
                    iterm = instance.findITerm(pin)
                    if iterm is None or not net:
                        fail("change", "%s names pin %s, which %s has not" % (where, pin, fields[1]))
                    elif iterm.getNet() is None or iterm.getNet().getName() != net:
                        fail("rewire", "%s/%s is not on %s as the change names" % (fields[1], pin, net))
                continue

            if len(fields) < 4 or "=" in fields[2] or any(field.count("=") != 1 for field in fields[3:]):
                fail("change", "%s is not SPARE MASTER ROLE PIN=NET ...: %s" % (where, line.strip()))
                continue
            name, master, role = fields[:3]
            pins = {}
            for field in fields[3:]:
                pin, net = field.split("=")
                if pin in pins or not pin or not net:
                    fail("change", "%s names pin %s twice or without a net" % (where, pin))
                pins[pin] = net
            instance = block.findInst(name)
            if instance is None or not is_spare(instance):
                fail("change", "%s names %s, which is no spare cell of the database" % (where, name))
                continue
            if instance.getMaster().getName() != master:
                fail("change", "%s gives %s as %s, the database has %s" % (where, name, master, instance.getMaster().getName()))
            for pin in pins:
                if instance.findITerm(pin) is None:
                    fail("change", "%s names pin %s, which %s has not" % (where, pin, master))
            if name in used:
                fail("change", "%s names %s a second time" % (where, name))
            used[name] = (master, role, pins)
    if not used:
        fail("change", "%s names no spare" % path)
    return used


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def port_behind(net):
    """The port that drives a net through buffers and inverters, or None."""
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None or not driver.getMaster().getName().startswith(PASS_THROUGH):
            return None
        net = driver.findITerm("A").getNet()
    return None


def chained_flops(block):
    """Every flop reached from a scan_in port along SI and QN, through buffers."""
    chained = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        net = bterm.getNet()
        for _ in range(2000):
            flop = next_on_chain(net, 8)
            if flop is None or flop.getId() in chained:
                break
            chained.add(flop.getId())
            net = flop.findITerm("QN").getNet()
    return chained


def next_on_chain(net, depth):
    if net is None or depth == 0:
        return None
    buffers = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
        if iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            buffers.append(iterm.getInst())
    for buffer in buffers:
        found = next_on_chain(buffer.findITerm("Y").getNet(), depth - 1)
        if found is not None:
            return found
    return None


def site_reach(block, centres):
    """Largest distance (um) from a row site outside the macros to the nearest cluster centre."""
    dbu = block.getDbUnitsPerMicron()
    macros = [instance.getBBox() for instance in block.getInsts() if instance.getMaster().isBlock()]
    points = numpy.array(centres, dtype=float)
    worst = (0.0, None)
    sites = 0
    for row in block.getRows():
        box = row.getBBox()
        site = row.getSite()
        step = row.getSpacing() or site.getWidth()
        xs = box.xMin() + step * numpy.arange(row.getSiteCount()) + site.getWidth() / 2.0
        y = (box.yMin() + box.yMax()) / 2.0
        keep = numpy.ones(len(xs), dtype=bool)
        for macro in macros:
            if macro.yMin() <= y <= macro.yMax():
                keep &= (xs < macro.xMin()) | (xs > macro.xMax())
        xs = xs[keep]
        if not len(xs):
            continue
        sites += len(xs)
        distance = numpy.sqrt((xs[:, None] - points[None, :, 0]) ** 2 + (y - points[None, :, 1]) ** 2).min(axis=1)
        far = int(distance.argmax())
        if distance[far] / dbu > worst[0]:
            worst = (distance[far] / dbu, (xs[far] / dbu, y / dbu))
    return worst, sites


def report_use(spares, used, path):
    cells = collections.Counter()
    roles = collections.defaultdict(list)
    for instance in spares:
        cluster = cluster_of(instance)
        cells[cluster] += 1
        if instance.getName() in used:
            roles[cluster].append("%s (%s)" % (instance.getName()[len(cluster) + 1:], used[instance.getName()][1]))
    print("spare_report: %d used and %d free spares, used as %s names them" % (len(used), len(spares) - len(used), path))
    print("  %-26s %5s %5s %5s  %s" % ("cluster", "cells", "used", "free", "used as"))
    for cluster in sorted(cells):
        line = "  %-26s %5d %5d %5d  %s" % (cluster, cells[cluster], len(roles[cluster]), cells[cluster] - len(roles[cluster]),
                                            ", ".join(sorted(roles[cluster])))
        print(line.rstrip())


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.database):
        print("FAIL database: no file %s" % arguments.database)
        sys.exit(1)
    db = odb.read_db(odb.dbDatabase.create(), arguments.database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print("FAIL database: cannot read %s" % arguments.database)
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    spares = [instance for instance in block.getInsts() if is_spare(instance)]
    if not spares:
        print("FAIL count: no spare cell in %s" % arguments.database)
        sys.exit(1)
    used = read_change(arguments.change, block) if arguments.change else {}

    # Kinds and area
    masters = collections.Counter()
    areas = collections.Counter()
    taken = collections.Counter()
    for instance in spares:
        master = instance.getMaster()
        masters[master.getName()] += 1
        areas[master.getName()] += master.getWidth() * master.getHeight() / dbu / dbu
        taken[master.getName()] += instance.getName() in used
    print("spare_report: %s" % arguments.database)
    if used:
        print("  %-22s %5s %5s %5s  %11s" % ("kind", "cells", "used", "free", "area"))
    for name in sorted(masters):
        if used:
            print("  %-22s %5d %5d %5d  %7.2f um2" % (name, masters[name], taken[name], masters[name] - taken[name], areas[name]))
        else:
            print("  %-22s %4d  %7.2f um2" % (name, masters[name], areas[name]))
    print("spare_report: %d spare cells, %.1f um2" % (len(spares), sum(areas.values())))
    if not COUNT_RANGE[0] <= len(spares) <= COUNT_RANGE[1]:
        fail("count", "%d spare cells, outside %d to %d" % (len(spares), *COUNT_RANGE))

    if arguments.plan:
        planned = collections.Counter()
        with open(arguments.plan) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) < 2:
                    fail("plan", "unreadable line in %s: %s" % (arguments.plan, line.strip()))
                    continue
                planned[fields[1]] += 1
        for name in sorted(planned):
            if masters[name] != planned[name]:
                fail("plan", "%d of %s against %d created" % (masters[name], name, planned[name]))

    # Connections
    chained = chained_flops(block)
    clocks = collections.Counter()
    flops = 0
    for instance in spares:
        name = instance.getName()
        master_name = instance.getMaster().getName()
        listed = used[name][2] if name in used else {}
        for pin in sorted(listed):
            iterm = instance.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            if iterm is None:
                continue
            if net is None or plain(net.getName()) != plain(listed[pin]):
                fail("used", "%s/%s is on %s, not on %s as the change names"
                     % (name, pin, net.getName() if net else "no net", listed[pin]))
        if master_name.startswith("TIE"):
            continue
        flop = master_name.startswith("SDF")
        flops += flop
        for iterm in instance.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            if pin in listed:
                continue
            if iterm.isOutputSignal():
                if not flop and net is not None and (net.getITermCount() > 1 or net.getBTermCount()):
                    fail("output", "%s/%s drives %s" % (name, pin, net.getName()))
                continue
            if flop and pin in ("SI", "SE", "CLK"):
                continue
            driver = driver_of(net) if net is not None else None
            if driver is None or not driver.getMaster().getName().startswith("TIE") or not is_spare(driver):
                fail("tie", "%s/%s is on %s, not on a spare tie" % (name, pin, net.getName() if net else "no net"))
        if not flop:
            continue
        port = port_behind(instance.findITerm("CLK").getNet())
        if port not in CLOCK_PORTS:
            fail("clock", "%s is clocked from %s, not straight from clk or axil_clk" % (name, port or "a gate or nothing"))
        else:
            clocks[port] += 1
        if port_behind(instance.findITerm("SE").getNet()) != "scan_en":
            fail("chain", "%s has its SE off scan_en" % name)
        if instance.getId() not in chained:
            fail("chain", "%s is on no scan chain" % name)
    print("spare_report: %d scan flops, %s" % (flops, ", ".join("%d on %s" % (clocks[port], port) for port in CLOCK_PORTS)))
    if flops < FLOPS_MIN:
        fail("flops", "%d spare scan flops, under %d" % (flops, FLOPS_MIN))

    # Reach
    members = collections.defaultdict(list)
    for instance in spares:
        box = instance.getBBox()
        members[cluster_of(instance)].append(((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0))
    centres = [numpy.mean(points, axis=0) for points in members.values()]
    (reach, where), sites = site_reach(block, centres)
    print("spare_report: %d clusters, %d row sites, farthest %.2f um from a cluster at (%.2f, %.2f)"
          % (len(centres), sites, reach, *where))
    if reach > REACH_UM:
        fail("reach", "the site at (%.2f, %.2f) is %.2f um from the nearest cluster, over %.0f um" % (*where, reach, REACH_UM))

    if arguments.change:
        report_use(spares, used, arguments.change)

    for line in failures:
        print(line)
    print("spare_report: %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
