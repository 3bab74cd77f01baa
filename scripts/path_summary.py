#!/usr/bin/env python3
"""Summary of an OpenSTA full_clock_expanded report, one line a path
   path_summary.py REPORT [REPORT]   (two reports are listed side by side by rank)"""

import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def paths(file_name):
    found = []
    with open(file_name) as report:
        text = report.read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"path_summary: no path in {file_name}")
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line for line in lines if line.startswith("Endpoint: ")).split()[1]
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not slack:
            sys.exit(f"path_summary: no slack for {end}")
        launch = capture = None
        cells = slvt = 0
        wire = 0.0
        # Rows: clock tree then data path; the data path starts at the launch register's clock pin.
        data = []
        in_data = False
        clock_arrivals = []
        for line in lines:
            if "data arrival time" in line:
                break
            match = ROW.match(line)
            if not match:
                continue
            incr, time, pin, cell = float(match.group(4)), float(match.group(5)), match.group(7), match.group(8)
            if not in_data and re.search(r"/(CLK|clk)$", pin) and not cell.startswith(("BUF", "INV", "ICG")):
                launch = time
                in_data = True
                continue
            if in_data:
                data.append((pin, cell, incr))
        capture_section = block.split("data arrival time", 1)[1]
        edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", capture_section, re.M)
        if not edge:
            sys.exit(f"path_summary: no capture edge for {end}")
        for line in capture_section.splitlines():
            match = ROW.match(line)
            if match and re.search(r"/(CLK|clk)$", match.group(7)) and not match.group(8).startswith(("BUF", "INV", "ICG")):
                capture = float(match.group(5)) - float(edge.group(2))
                break
        for pin, cell, incr in data:
            # An input pin row carries the wire delay, an output pin row the cell delay.
            if re.search(r"/(Y|QN|Q|CON|SN|GCLK)$", pin) or "rd_out" in pin:
                cells += 1
                if cell.endswith("_SL"):
                    slvt += 1
            else:
                wire += incr
        found.append(dict(start=start, end=end, slack=float(slack.group(1)), launch=launch,
                          capture=capture, cells=cells, slvt=slvt, wire=wire))
    return found


def line(path):
    if path is None:
        return f"{'':>7} {'':>7} {'':>7} {'':>4} {'':>4} {'':>6} {'':50}"
    return (f"{path['slack']:7.1f} {path['launch'] or 0:7.1f} {path['capture'] or 0:7.1f} "
            f"{path['cells']:4d} {path['slvt']:4d} {path['wire']:6.1f} {path['end'][-50:]:50}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    runs = [paths(name) for name in sys.argv[1:]]
    header = f"{'slack':>7} {'launch':>7} {'capture':>7} {'cell':>4} {'SLVT':>4} {'wire':>6} {'endpoint':50}"
    print("  ".join([header] * len(runs)))
    for rank in range(max(len(run) for run in runs)):
        print("  ".join(line(run[rank] if rank < len(run) else None) for run in runs))


if __name__ == "__main__":
    main()
