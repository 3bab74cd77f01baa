#!/usr/bin/env python3
# Copy of a database with one planted spare-cell fault, for check-spares-bad
#   openroad -python -exit tests/cases/spare_faults.py -- DATABASE.odb COPY.odb --fault FAULT [--change change.txt]
#
# reach   every cell of the grid cluster nearest the core's centre removed
# output  a spare NAND2's output joined to a net of the design
# tie     a spare NAND2's input taken off its tie onto a net of the design
# clock   a spare flop clocked from a clock gate's output
# chain   a spare flop taken off its scan chain, its neighbours joined around it
# used    the first pin that the change file lists moved to its cluster's tie, or to a
#         net of the design if the change puts it on the tie
#
# Every fault but the last goes on spares that the change file leaves free, so that it
# lands on a cell that the report holds to its tie, open output and chain.

import argparse
import sys

import odb


def parse_arguments():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser(description="planted spare-cell faults")
    parser.add_argument("database")
    parser.add_argument("copy")
    parser.add_argument("--fault", required=True, choices=["reach", "output", "tie", "clock", "chain", "used"])
    parser.add_argument("--change", help="change file, whose spares the faults leave alone")
    return parser.parse_args(argv)


def read_change(path):
    """Listed pins of each used spare, in file order."""
    used = {}
    if not path:
        return used
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#") and fields[0] != "rewire":
                used[fields[0]] = [field.split("=", 1) for field in fields[3:]]
    return used


USED = {}


def spares(block, suffix):
    found = [instance for instance in block.getInsts()
             if instance.getName().startswith("spare_") and instance.getName().endswith(suffix)
             and instance.getName() not in USED]
    if not found:
        sys.exit("spare_faults: no spare ending in %s" % suffix)
    return sorted(found, key=lambda instance: instance.getName())


def design_net(block):
    """A signal net driven by a design cell, with loads."""
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.isSpecial() or net.getName().startswith("spare_"):
            continue
        iterms = list(net.getITerms())
        if len(iterms) > 2 and any(iterm.isOutputSignal() for iterm in iterms):
            return net
    sys.exit("spare_faults: no design net found")


def main():
    arguments = parse_arguments()
    db = odb.read_db(odb.dbDatabase.create(), arguments.database)
    if db is None or db.getChip() is None:
        sys.exit("spare_faults: cannot read %s" % arguments.database)
    block = db.getChip().getBlock()
    USED.update(read_change(arguments.change))

    if arguments.fault == "used":
        if not USED:
            sys.exit("spare_faults: the used fault needs a change file that names a spare")
        name = sorted(USED)[0]
        instance = block.findInst(name)
        if instance is None or not USED[name]:
            sys.exit("spare_faults: %s is not in the database or lists no pin" % name)
        pin_name, net_name = USED[name][0]
        pin = instance.findITerm(pin_name)
        tie = block.findNet(name.rsplit("_", 1)[0] + "_low")
        target = tie if tie is not None and tie.getName() != net_name else design_net(block)
        if pin.getNet() is not None:
            pin.getNet().setDoNotTouch(False)
        instance.setDoNotTouch(False)
        target.setDoNotTouch(False)
        pin.disconnect()
        pin.connect(target)
        print("spare_faults: %s/%s moved from %s to %s" % (name, pin_name, net_name, target.getName()))
    elif arguments.fault == "reach":
        core = block.getCoreArea()
        middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
        taken = {name.rsplit("_", 1)[0] for name in USED}
        ties = [tie for tie in spares(block, "_tie")
                if tie.getName()[len("spare_"):].startswith("c") and tie.getName()[:-len("_tie")] not in taken]
        nearest = min(ties, key=lambda tie: (tie.getLocation()[0] - middle[0]) ** 2 + (tie.getLocation()[1] - middle[1]) ** 2)
        cluster = nearest.getName()[:-len("_tie")] + "_"
        low = nearest.findITerm("L").getNet()
        if low is not None:
            low.setDoNotTouch(False)
        victims = [instance for instance in block.getInsts() if instance.getName().startswith(cluster)]
        for instance in victims:
            instance.setDoNotTouch(False)
            odb.dbInst_destroy(instance)
        if low is not None:
            odb.dbNet_destroy(low)
        print("spare_faults: %d cells of %s removed" % (len(victims), cluster.rstrip("_")))
    elif arguments.fault in ("output", "tie"):
        gate = spares(block, "_nand2")[0]
        gate.setDoNotTouch(False)
        pin = gate.findITerm("Y" if arguments.fault == "output" else "A")
        net = design_net(block)
        if pin.getNet() is not None:
            pin.getNet().setDoNotTouch(False)
        pin.disconnect()
        pin.connect(net)
        print("spare_faults: %s/%s on %s" % (gate.getName(), pin.getMTerm().getName(), net.getName()))
    elif arguments.fault == "clock":
        flop = spares(block, "_flop0")[0]
        flop.setDoNotTouch(False)
        gates = [instance for instance in block.getInsts() if instance.getMaster().getName().startswith("ICG")]
        gated = next(gate.findITerm("GCLK").getNet() for gate in gates if gate.findITerm("GCLK").getNet() is not None)
        flop.findITerm("CLK").disconnect()
        flop.findITerm("CLK").connect(gated)
        print("spare_faults: %s clocked from %s" % (flop.getName(), gated.getName()))
    else:
        flop = spares(block, "_flop0")[0]
        flop.setDoNotTouch(False)
        scan_in = flop.findITerm("SI").getNet()
        scan_out = flop.findITerm("QN").getNet()
        moved = 0
        for iterm in list(scan_out.getITerms()):
            if iterm.getInst().getName() != flop.getName():
                iterm.getInst().setDoNotTouch(False)
                iterm.disconnect()
                iterm.connect(scan_in)
                moved += 1
        flop.findITerm("SI").disconnect()
        print("spare_faults: %s off its chain, %d loads joined to %s" % (flop.getName(), moved, scan_in.getName()))

    odb.write_db(db, arguments.copy)


main()
