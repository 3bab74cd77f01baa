#!/usr/bin/env python3
"""Count the nets whose routing differs between two DEF files."""

import argparse
import re
import sys


def read_routes(path):
    routes = {}
    with open(path) as source:
        text = source.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no NETS section")
    for statement in match.group(1).split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"{path}: unparsed net statement: {statement[:80]}")
        name = statement.split(None, 2)[1]
        segments = []
        routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)
        if len(routed) == 2:
            body = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY)\b", routed[1])[0]
            # TAPER marks a default-rule piece of a net with a non-default rule.
            # The ECO takes the rule off the clock nets, and their DEF then loses
            # the keyword on wires that did not move, so it is not compared.
            segments = sorted(" ".join(token for token in part.split() if token != "TAPER")
                              for part in re.split(r"\bNEW\b", body) if part.strip())
        routes[name] = segments
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", type=int, default=20, help="names printed of each kind")
    arguments = parser.parse_args()

    before = read_routes(arguments.before)
    after = read_routes(arguments.after)
    changed = sorted(name for name in before.keys() & after.keys() if before[name] != after[name])
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())

    print(f"nets: {len(before)} before, {len(after)} after")
    print(f"nets with changed wires: {len(changed)}")
    print(f"nets added: {len(added)}")
    print(f"nets removed: {len(removed)}")
    for title, names in (("changed", changed), ("added", added), ("removed", removed)):
        for name in names[:arguments.list]:
            print(f"  {title} {name}")


if __name__ == "__main__":
    main()
