#!/usr/bin/env python3
# Maps the cascade saturation logic onto the base's free spares and writes the change file
#   openroad -python -exit eco/cascade_sat/map_spares.py -- BASE.odb eco/cascade_sat/change.txt

import math
import re
import sys

import odb

BEAMS = 8

# Base nets that the new logic reads
SUM_I = ("_008086_", "_002966_")      # QN of u_cascade_adder.sum_i_q[26], [25]
SUM_Q = ("_008087_", "_002992_")      # QN of u_cascade_adder.sum_q_q[26], [25]
SUM_VALID_N = "_001392_"              # QN of u_cascade_adder.sum_valid_q
SUM_BEAM_N = ("_002965_", "_002964_", "_008085_")   # QN of u_cascade_adder.sum_beam_q[2:0]
STATUS_TARGET = ("_014526_", "_014527_")            # the two halves of the STATUS address decode
WEIGHT_N = "_007578_"                 # QN of u_status_registers.state[1], the WEIGHT state
STATUS_CLEAR = "_031064_"             # DECODE, STATUS addressed and a write: the sticky bits' clear
RESET = "net1776"                     # active-high reset of the status registers
WRITE_DATA = ["gen_bank\\[0\\].u_weight_bank.wt_wdata\\[%d\\]" % (16 + b) for b in range(BEAMS)]
READ_FLOP = "u_status_registers.rsp_rdata\\[%d\\]$_DFF_P_"

# The cone as gates: role, kind, inputs by pin, output net. An input names a base
# net or the role of another gate.
gates = [
    ("clamp_i", "xor2", {"A": SUM_I[0], "B": SUM_I[1]}),
    ("clamp_q", "xor2", {"A": SUM_Q[0], "B": SUM_Q[1]}),
    ("in_range", "nor2", {"A": "clamp_i", "B": "clamp_q"}),
    ("clamped", "nor2", {"A": "in_range", "B": SUM_VALID_N}),
    ("beam_0", "inv2", {"A": SUM_BEAM_N[0]}),
    ("beam_1", "inv2", {"A": SUM_BEAM_N[1]}),
    ("beam_2", "inv2", {"A": SUM_BEAM_N[2]}),
    ("low_0", "and2", {"A": SUM_BEAM_N[1], "B": SUM_BEAM_N[0]}),
    ("low_1", "and2", {"A": SUM_BEAM_N[1], "B": "beam_0"}),
    ("low_2", "and2", {"A": "beam_1", "B": SUM_BEAM_N[0]}),
    ("low_3", "nor2", {"A": SUM_BEAM_N[1], "B": SUM_BEAM_N[0]}),
    ("high_0", "and2", {"A": "clamped", "B": SUM_BEAM_N[2]}),
    ("high_1", "and2", {"A": "clamped", "B": "beam_2"}),
    ("clear", "buf4", {"A": STATUS_CLEAR}),
    ("reset", "buf4", {"A": RESET}),
    ("status_read", "and2", {"A": STATUS_TARGET[0], "B": STATUS_TARGET[1]}),
    ("status_read_now", "and2", {"A": "status_read", "B": WEIGHT_N}),
]
for b in range(BEAMS):
    gates += [
        ("event_%d" % b, "and2", {"A": "high_%d" % (b >> 2), "B": "low_%d" % (b & 3)}),
        ("state_%d" % b, "inv2", {"A": "flop_%d" % b}),
        ("keep_%d" % b, "nand2", {"A": "clear", "B": WRITE_DATA[b]}),
        ("set_n_%d" % b, "aoi21", {"A1": "state_%d" % b, "A2": "keep_%d" % b, "B": "event_%d" % b}),
        ("next_%d" % b, "nor2", {"A": "reset", "B": "set_n_%d" % b}),
        ("read_%d" % b, "mux", {"A1": "status_read_now", "A2": "state_%d" % b,
                                "B1": "read_old_%d" % b, "B2": "read_old_%d" % b}),
    ]
OUTPUT_PIN = {"buf4": "Y", "xor2": "Y", "nor2": "Y", "inv2": "Y", "and2": "Y", "nand2": "Y", "aoi21": "Y", "mux": "Y"}


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0)


def main():
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    base, out = argv
    db = odb.dbDatabase.create()
    odb.read_db(db, base)
    block = db.getChip().getBlock()

    def net(name):
        found = block.findNet(name)
        if found is None:
            sys.exit("map_spares: no net %s in %s" % (name, base))
        return found

    def driver_place(name):
        for iterm in net(name).getITerms():
            if iterm.isOutputSignal():
                return center(iterm.getInst())
        sys.exit("map_spares: net %s has no driver" % name)

    # Free spares by kind
    free = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        kind = name.rsplit("_", 1)[1]
        if kind.startswith("flop"):
            clock = inst.findITerm("CLK").getNet()
            if clock is None or not re.fullmatch(r"clknet_leaf_\d+_clk_regs", clock.getName()):
                continue
            kind = "flop"
        free.setdefault(kind, []).append(inst)

    # Registers: the eight spare flops on leaves of the ungated clk tree nearest to
    # the STATUS read-data registers
    read_flops = [block.findInst(READ_FLOP % (16 + b)) for b in range(BEAMS)]
    if None in read_flops:
        sys.exit("map_spares: a STATUS read-data register is missing")
    anchor = [sum(center(f)[k] for f in read_flops) / BEAMS for k in (0, 1)]
    flops = sorted(free["flop"], key=lambda i: math.dist(center(i), anchor))[:BEAMS]
    flops.sort(key=lambda i: (center(i)[1], center(i)[0]))
    used = {}
    places = {}
    nets = {}
    for b, inst in enumerate(flops):
        used["flop_%d" % b] = inst
        places["flop_%d" % b] = center(inst)
        nets["flop_%d" % b] = inst.findITerm("QN").getNet().getName()
        free["flop"].remove(inst)
    for b, flop in enumerate(read_flops):
        nets["read_old_%d" % b] = flop.findITerm("D").getNet().getName()
        places["read_flop_%d" % b] = center(flop)
    for role, _, _ in gates:
        nets.setdefault(role, "cascade_sat_" + role)

    # Loads of each role, to pull a gate towards its fanout
    loads = {}
    for role, _, inputs in gates:
        for source in inputs.values():
            loads.setdefault(source, []).append(role)
    for b in range(BEAMS):
        loads.setdefault("next_%d" % b, []).append("flop_%d" % b)
        loads.setdefault("read_%d" % b, []).append("read_flop_%d" % b)

    def source_place(source):
        if source in places:
            return places[source]
        if source in nets and source.startswith(("read_old_",)):
            return driver_place(nets[source])
        if any(source == role for role, _, _ in gates):
            return None
        return driver_place(source)

    # Two passes: inputs first, then inputs and loads. The second pass takes each
    # bit's own gates first, from its register backwards, so that they share a
    # cluster where they can.
    chain = ["next", "set_n", "state", "keep", "read", "event"]
    per_bit = [g for b in range(BEAMS) for step in chain for g in gates if g[0] == "%s_%d" % (step, b)]
    shared = [g for g in gates if g not in per_bit]
    for order in (gates, per_bit + shared):
        for role, kind, inputs in order:
            points = [source_place(s) for s in inputs.values()]
            points += [places.get(load) for load in loads.get(role, [])]
            points = [p for p in points if p is not None]
            target = [sum(p[k] for p in points) / len(points) for k in (0, 1)]
            if role in used:
                free[kind].append(used.pop(role))
            choice = min(free[kind], key=lambda i: math.dist(center(i), target))
            free[kind].remove(choice)
            used[role] = choice
            places[role] = center(choice)

    # Change file
    lines = ["# Generated by eco/cascade_sat/map_spares.py from the 1.3 base; do not edit.",
             "# Used spares: instance, master, role, and the net of each pin that the change sets.",
             "# rewire lines move a base register's pin to a new net."]
    for b in range(BEAMS):
        inst = used["flop_%d" % b]
        lines.append("%s %s cascade_sat[%d] D=%s QN=%s" % (
            inst.getName(), inst.getMaster().getName(), b, nets["next_%d" % b], nets["flop_%d" % b]))
    for role, kind, inputs in gates:
        inst = used[role]
        pins = ["%s=%s" % (pin, nets.get(source, source)) for pin, source in inputs.items()]
        pins.append("%s=%s" % (OUTPUT_PIN[kind], nets[role]))
        lines.append("%s %s %s %s" % (inst.getName(), inst.getMaster().getName(), role, " ".join(pins)))
    for b, flop in enumerate(read_flops):
        lines.append("rewire %s D=%s" % (flop.getName(), nets["read_%d" % b]))
    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    # Wire estimate for the record
    total = 0.0
    for role, _, inputs in gates:
        for source in inputs.values():
            start = source_place(source)
            total += abs(start[0] - places[role][0]) + abs(start[1] - places[role][1])
    print("map_spares: %d spares used, %.0f um of input reach (Manhattan, centre to centre)"
          % (len(used), total))


main()
