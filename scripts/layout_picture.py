#!/usr/bin/env python3
# Picture of the placed block for the README, every standard cell coloured by its unit
#   openroad -python -exit scripts/layout_picture.py -- DATABASE.odb PICTURE.png [WIDTH] [--change change.txt]

import collections
import os
import struct
import sys
import time
import zlib

import klayout.db
import numpy
import odb

# Units in legend order, flagged where the unit owns an SRAM
UNITS = [
    ("u_sample_input", (230, 25, 75), False),
    ("u_nco_bank", (245, 130, 48), False),
    ("u_derotator", (240, 200, 0), False),
    ("u_pilot_correlator", (160, 210, 40), False),
    ("u_angle_detector", (30, 140, 60), False),
    ("u_loop_filter", (0, 120, 120), False),
    ("gen_buffer[0]", (110, 215, 245), True),
    ("gen_buffer[1]", (20, 110, 200), True),
    ("gen_buffer[2]", (70, 200, 170), True),
    ("gen_buffer[3]", (60, 70, 170), True),
    ("u_lane_word", (215, 180, 135), False),
    ("gen_lane[0]", (255, 150, 215), False),
    ("gen_lane[1]", (225, 40, 190), False),
    ("gen_lane[2]", (170, 20, 130), False),
    ("gen_lane[3]", (105, 15, 85), False),
    ("gen_lane[4]", (200, 165, 255), False),
    ("gen_lane[5]", (150, 95, 230), False),
    ("gen_lane[6]", (100, 45, 185), False),
    ("gen_lane[7]", (55, 15, 115), False),
    ("gen_bank[0]", (130, 130, 0), True),
    ("gen_bank[1]", (195, 195, 70), True),
    ("u_reduction_tree", (130, 0, 0), False),
    ("u_cascade_adder", (0, 215, 120), False),
    ("u_frame_timer", (95, 60, 25), False),
    ("u_axil_slave", (0, 0, 110), False),
    ("u_control_registers", (80, 90, 130), False),
    ("u_status_registers", (140, 150, 180), False),
    ("u_reset_sync_clk", (0, 0, 0), False),
    ("u_reset_sync_axil", (90, 90, 90), False),
]
NEUTRAL = (205, 205, 205)
SPARE = (0, 255, 255)
USED_SPARE = (255, 0, 255)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
PIN_EDGE = (220, 0, 0)

# A cell further than this from every register keeps the neutral colour
STEPS = 12


def fail(message):
    sys.exit("layout_picture: " + message)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of_name(name):
    name = name.replace("\\", "")
    if "." not in name:
        return None
    return name.split(".")[0]


def text_coverage(text, pixel, fit=None):
    # The KLayout stroke font is rasterized to a coverage map, so labels need no font file.
    # It has capitals only.
    glyphs = klayout.db.TextGenerator.default_generator().text(text, 0.001)
    box = glyphs.bbox()
    if fit:
        pixel = max(pixel, -(-box.width() // fit))
    columns = (box.width() + pixel - 1) // pixel
    rows = (box.height() + pixel - 1) // pixel
    origin = klayout.db.Point(box.left, box.bottom)
    step = klayout.db.Vector(pixel, pixel)
    area = numpy.array(glyphs.rasterize(origin, step, step, columns, rows), dtype=float)
    return numpy.clip(area[::-1] / (pixel * pixel), 0.0, 1.0)


def stamp(pixels, coverage, left, top, colour):
    coverage = coverage[max(0, -top):, max(0, -left):]
    top = max(0, top)
    left = max(0, left)
    region = pixels[top:top + coverage.shape[0], left:left + coverage.shape[1]]
    alpha = coverage[:region.shape[0], :region.shape[1], None]
    region[:] = (region * (1 - alpha) + numpy.array(colour) * alpha).astype(numpy.uint8)


def spread(unit, voters, followers, steps):
    """Label unlabelled cells step by step from their labelled neighbours, by majority."""
    decided = [label is not None for label in unit]
    frontier = [k for k, label in enumerate(unit) if label is not None]
    reached = collections.Counter()
    for step in range(1, steps + 1):
        candidates = sorted({j for k in frontier for j in followers[k] if not decided[j]})
        chosen = {}
        for j in candidates:
            votes = collections.Counter(unit[k] for k in voters[j] if unit[k] is not None)
            ranked = votes.most_common(2)
            decided[j] = True
            if len(ranked) == 2 and ranked[0][1] == ranked[1][1]:
                reached["tie"] += 1
            else:
                chosen[j] = ranked[0][0]
        for j, name in chosen.items():
            unit[j] = name
        frontier = list(chosen)
        reached[step] = len(frontier)
        if not frontier:
            break
    return reached


def main():
    started = time.time()
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    change_path = None
    if "--change" in argv:
        at = argv.index("--change")
        if at + 1 >= len(argv):
            fail("--change needs a file")
        change_path = argv[at + 1]
        del argv[at:at + 2]
    if len(argv) < 2:
        fail("usage: layout_picture.py -- DATABASE.odb PICTURE.png [WIDTH] [--change change.txt]")
    database_path, picture_path = argv[0], argv[1]
    width = int(argv[2]) if len(argv) > 2 else 900

    if not os.path.isfile(database_path):
        fail("no database at %s" % database_path)
    db = odb.read_db(odb.dbDatabase.create(), database_path)
    if db is None or db.getChip() is None:
        fail("cannot read %s" % database_path)
    block = db.getChip().getBlock()

    # Spares that a change uses
    used = set()
    if change_path:
        if not os.path.isfile(change_path):
            fail("no change file at %s" % change_path)
        with open(change_path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#") and fields[0] != "rewire":
                    used.add(fields[0])
        if not used:
            fail("%s names no spare" % change_path)

    # Standard cells and SRAMs
    colours = {name: colour for name, colour, _ in UNITS}
    nodes = []
    macros = []
    spares = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if instance.getName().startswith("spare_"):
            spares.append(instance)
        elif master.isBlock():
            macros.append(instance)
            nodes.append(instance)
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            nodes.append(instance)
    index = {instance.getId(): k for k, instance in enumerate(nodes)}

    # Seeds: registers and clock gates by name, SRAMs by their wrapper
    unit = [None] * len(nodes)
    registers = collections.Counter()
    anonymous = 0
    for k, instance in enumerate(nodes):
        if not instance.getMaster().isSequential():
            continue
        name = unit_of_name(instance.getName())
        if name is None:
            anonymous += 1
            continue
        if name not in colours:
            fail("register %s belongs to no unit in the legend" % instance.getName())
        unit[k] = name
        if not instance.getMaster().isBlock():
            registers[name] += 1
    missing = [name for name, _, _ in UNITS if registers[name] == 0]
    if missing:
        fail("no registers found for %s" % ", ".join(missing))

    if not macros:
        fail("no SRAM in the database")
    sram_units = collections.Counter(unit_of_name(instance.getName()) for instance in macros)
    expected = collections.Counter(name for name, _, owns_sram in UNITS if owns_sram)
    if sram_units != expected:
        fail("SRAMs found for %s, expected one each for %s"
             % (", ".join(sorted(map(str, sram_units.elements()))), ", ".join(sorted(expected))))

    # Connectivity through signal and clock nets
    loads = [[] for _ in nodes]
    drivers = [[] for _ in nodes]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        sources = []
        sinks = []
        for iterm in net.getITerms():
            k = index.get(iterm.getInst().getId())
            if k is None:
                continue
            if iterm.isOutputSignal():
                sources.append(k)
            elif iterm.isInputSignal():
                sinks.append(k)
        for k in sources:
            loads[k].extend(sinks)
        for k in sinks:
            drivers[k].extend(sources)

    # Logic goes with the registers it feeds. Cells that feed only ports, or feed two
    # units equally, are then given the unit that drives them.
    backward_steps = spread(unit, loads, drivers, STEPS)
    forward_steps = spread(unit, drivers, loads, STEPS)

    # Picture of the die
    die = block.getDieArea()
    scale = width / die.dx()
    die_height = int(round(die.dy() * scale))

    def pixel_box(box):
        x_low = int((box.xMin() - die.xMin()) * scale)
        x_high = max(x_low + 1, int((box.xMax() - die.xMin()) * scale))
        y_low = int((box.yMin() - die.yMin()) * scale)
        y_high = max(y_low + 1, int((box.yMax() - die.yMin()) * scale))
        return x_low, die_height - y_high, x_high, die_height - y_low

    # Legend size
    font_pixel = 70
    entries = [(name, colour) for name, colour, _ in UNITS]
    if used:
        entries += [("free spares", SPARE), ("used spares", USED_SPARE)]
    else:
        entries += [("spare cells", SPARE)]
    entries += [("no unit", NEUTRAL)]
    labels = [text_coverage(name, font_pixel) for name, _ in entries]
    text_height = max(label.shape[0] for label in labels)
    swatch = text_height
    column_width = swatch + 6 + max(label.shape[1] for label in labels) + 14
    columns = max(1, (width - 8) // column_width)
    rows = (len(entries) + columns - 1) // columns
    row_height = text_height + 5
    legend_top = die_height + 10
    height = legend_top + rows * row_height + 6
    pixels = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    # Standard cells
    counts = collections.Counter()
    for k, instance in enumerate(nodes):
        if instance.getMaster().isBlock():
            continue
        name = unit[k]
        counts[name] += 1
        left, top, right, bottom = pixel_box(instance.getBBox())
        pixels[top:bottom, left:right] = colours[name] if name else NEUTRAL

    # Spare cells over the rest
    for instance in spares:
        left, top, right, bottom = pixel_box(instance.getBBox())
        pixels[top:bottom, left:right] = SPARE

    # A used spare is a few pixels wide at the README's size, so it is drawn with a
    # black ring to stay visible among the lanes' pinks.
    missing = sorted(used - {instance.getName() for instance in spares})
    if missing:
        fail("%s names cells that are no spare of the database: %s" % (change_path, ", ".join(missing[:5])))
    for instance in spares:
        if instance.getName() not in used:
            continue
        left, top, right, bottom = pixel_box(instance.getBBox())
        pixels[max(0, top - 3):bottom + 3, max(0, left - 3):right + 3] = OUTLINE
        pixels[max(0, top - 1):bottom + 1, max(0, left - 1):right + 1] = USED_SPARE

    # SRAMs as outlined boxes, pin edge in red
    for instance in macros:
        name = unit_of_name(instance.getName())
        left, top, right, bottom = pixel_box(instance.getBBox())
        pixels[top:bottom, left:right] = (numpy.array(colours[name]) * 0.3 + numpy.array(BACKGROUND) * 0.7).astype(numpy.uint8)
        pixels[top:top + 2, left:right] = OUTLINE
        pixels[bottom - 2:bottom, left:right] = OUTLINE
        pixels[top:bottom, left:left + 2] = OUTLINE
        pixels[top:bottom, right - 2:right] = OUTLINE
        pin_left = instance.getOrient() in ("R0", "MX")
        if pin_left:
            pixels[top:bottom, left:left + 3] = PIN_EDGE
        else:
            pixels[top:bottom, right - 3:right] = PIN_EDGE
        lines = [text_coverage(part, font_pixel, right - left - 8) for part in name.replace("[", " [").split()]
        block_height = sum(line.shape[0] + 3 for line in lines)
        y = (top + bottom - block_height) // 2
        for line in lines:
            stamp(pixels, line, (left + right - line.shape[1]) // 2, y, OUTLINE)
            y += line.shape[0] + 3

    # Legend
    for position, ((name, colour), label) in enumerate(zip(entries, labels)):
        column, row = divmod(position, rows)
        x = 8 + column * column_width
        y = legend_top + row * row_height
        pixels[y:y + swatch, x:x + swatch] = colour
        stamp(pixels, label, x + swatch + 6, y + (swatch - label.shape[0]) // 2, OUTLINE)

    write_png(picture_path, pixels)

    # Shares
    cells = sum(counts.values())
    print("layout_picture: %s, %d x %d pixels, %d SRAMs, %d cells, %d unnamed registers"
          % (picture_path, width, height, len(macros), cells, anonymous))
    print("layout_picture: backward steps %s" % dict(backward_steps))
    print("layout_picture: forward steps %s" % dict(forward_steps))
    for name, _, _ in UNITS:
        print("  %-20s %6d registers %6d cells %5.1f%%" % (name, registers[name], counts[name], 100.0 * counts[name] / cells))
    print("  %-20s %6s %16d cells" % ("spare cells", "", len(spares)))
    if used:
        print("  %-20s %6s %16d cells" % ("used spares", "", len(used)))
    print("  %-20s %6s %16d cells %5.1f%%" % ("no unit", "", counts[None], 100.0 * counts[None] / cells))
    print("layout_picture: %.1f s" % (time.time() - started))


main()
