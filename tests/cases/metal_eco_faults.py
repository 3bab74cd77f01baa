#!/usr/bin/env python3
"""Plant faults in a metal-only ECO's final DEF: a filler moved by one site and a held net's wire shifted."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
    parser.add_argument("touched")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.final) as source:
        text = source.read()
    with open(arguments.touched) as source:
        touched = {line.strip() for line in source if line.strip()}

    filler = re.search(r"^( *- \S+ FILLER\S*[^;\n]*?\+ (?:PLACED|FIXED) \( )(\d+) ", text, re.M)
    if not filler:
        sys.exit("metal_eco_faults: no filler")
    text = text[:filler.start(2)] + str(int(filler.group(2)) + 54) + text[filler.end(2):]

    nets = text.index("\nNETS ")
    for held in re.finditer(r"^ *- (\S+) [^;]*?\+ ROUTED (\S+) \( (\d+) ", text[nets:], re.M):
        if held.group(1) not in touched:
            start = nets + held.start(3)
            text = text[:start] + str(int(held.group(3)) + 36) + text[start + len(held.group(3)):]
            break
    else:
        sys.exit("metal_eco_faults: no held net")

    with open(arguments.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
