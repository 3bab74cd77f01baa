#!/usr/bin/env python3
"""Hold a metal-only ECO's DEF to the DEF of its start: only the touched nets may differ."""

import argparse
import re
import sys

from route_changes import read_routes


def read_sections(path):
    with open(path) as source:
        text = source.read()
    sections = {}
    for match in re.finditer(r"^([A-Z]+)( \d+)? ;\n(.*?)^END \1$", text, re.S | re.M):
        sections[match.group(1)] = match.group(3)
    header = re.sub(r"^([A-Z]+)( \d+)? ;\n.*?^END \1$", "", text, flags=re.S | re.M)
    sections["HEADER"] = "\n".join(line for line in header.splitlines() if line.strip())
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            sys.exit(f"{path}: no {name} section")
    return sections


def statements(body, path):
    found = {}
    for statement in body.split(";\n"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"{path}: unparsed statement: {statement[:80]}")
        found[statement.split()[1]] = statement
    return found


def connections(body, path):
    found = {}
    for name, statement in statements(body, path).items():
        head = statement.split(" + ", 1)[0]
        found[name] = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched", required=True, help="names of the nets that the change may rewire, one a line")
    parser.add_argument("--list", type=int, default=10, help="names printed of each fault")
    arguments = parser.parse_args()

    with open(arguments.touched) as source:
        touched = {line.strip() for line in source if line.strip()}
    if not touched:
        sys.exit(f"{arguments.touched}: no nets")
    start = read_sections(arguments.start)
    final = read_sections(arguments.final)
    faults = []

    def fault(kind, names):
        if names:
            faults.append(kind)
            print(f"FAIL {kind}: {len(names)}, " + " ".join(sorted(names)[:arguments.list]))

    # Cells, places and fill
    cells_before = statements(start["COMPONENTS"], arguments.start)
    cells_after = statements(final["COMPONENTS"], arguments.final)
    fault("cells added", cells_after.keys() - cells_before.keys())
    fault("cells removed", cells_before.keys() - cells_after.keys())
    fault("cells changed", {name for name in cells_before.keys() & cells_after.keys()
                            if cells_before[name] != cells_after[name]})

    # Outline, rows, tracks, pins, supplies and blockages
    for name in sorted((start.keys() | final.keys()) - {"COMPONENTS", "NETS", "VIAS"}):
        if start.get(name) != final.get(name):
            fault("section changed", {name})
    vias_before = set(statements(start.get("VIAS", ""), arguments.start).values())
    vias_after = set(statements(final.get("VIAS", ""), arguments.final).values())
    fault("vias changed", {via.split()[1] for via in vias_before - vias_after})

    # Connections and wires
    pins_before = connections(start["NETS"], arguments.start)
    pins_after = connections(final["NETS"], arguments.final)
    fault("nets removed", pins_before.keys() - pins_after.keys())
    fault("nets added outside the change", pins_after.keys() - pins_before.keys() - touched)
    fault("connections changed outside the change", {name for name in pins_before.keys() & pins_after.keys()
                                                     if pins_before[name] != pins_after[name] and name not in touched})
    fault("touched nets missing", touched - pins_after.keys())
    routes_before = read_routes(arguments.start)
    routes_after = read_routes(arguments.final)
    rerouted = {name for name in routes_before.keys() & routes_after.keys() if routes_before[name] != routes_after[name]}
    fault("wires changed outside the change", rerouted - touched)
    fault("touched nets unrouted", {name for name in touched & pins_after.keys()
                                    if len(pins_after[name]) > 1 and not routes_after.get(name)})

    print(f"check_metal_eco: {len(cells_after)} cells, {len(touched)} touched nets, "
          f"{len(rerouted & touched)} of them with new wires, {len(rerouted - touched)} other nets with new wires")
    if faults:
        print(f"check_metal_eco: {len(faults)} failed")
        sys.exit(1)
    print("check_metal_eco: PASS")


if __name__ == "__main__":
    main()
