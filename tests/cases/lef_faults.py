#!/usr/bin/env python3
"""Copy the block's abstract with planted faults that the view checks must catch."""

import argparse
import re
import sys

FAULTS = ("outline", "pin_shapes", "pin_names", "supply_pins", "pins_clear", "m7_tracks")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--faults", default=",".join(FAULTS), help="comma-separated, from: " + " ".join(FAULTS))
    return parser.parse_args()


def replace_once(text, pattern, replacement, fault):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit("lef_faults: nowhere to plant %s" % fault)
    return text


def main():
    arguments = parse_arguments()
    faults = arguments.faults.split(",")
    unknown = [fault for fault in faults if fault not in FAULTS]
    if unknown:
        sys.exit("lef_faults: unknown fault " + ", ".join(unknown))
    text = open(arguments.source).read()

    # outline one die step wider
    if "outline" in faults:
        text = replace_once(text, r"SIZE ([\d.]+) BY",
                            lambda match: "SIZE %.3f BY" % (float(match.group(1)) + 1.728), "outline")

    # cas_out_valid one M4 track pair north of its place
    if "pin_shapes" in faults:
        text = replace_once(text, r"(PIN cas_out_valid\b.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)",
                            lambda match: "%s%s %.3f %s %.3f" % (match.group(1), match.group(2), float(match.group(3)) + 0.192,
                                                                 match.group(4), float(match.group(5)) + 0.192), "pin_shapes")

    # one sample stream bit under another name
    if "pin_names" in faults:
        text = replace_once(text, r"PIN s_axis_tuser\[2\](.*?)END s_axis_tuser\[2\]",
                            r"PIN s_axis_user[2]\1END s_axis_user[2]", "pin_names")

    # VDD without its M9 straps
    if "supply_pins" in faults:
        text = replace_once(text, r"(PIN VDD\b.*?PORT\s+)LAYER M9 ;(\s+RECT[^;]*;)+\s+", r"\1", "supply_pins")

    # an M4 obstruction over the west pins
    if "pins_clear" in faults:
        text = replace_once(text, r"(OBS\b.*?LAYER M4 ;\n)", r"\1     RECT  0.000 60.000 1.000 75.000 ;\n", "pins_clear")

    # an M7 obstruction on the reserved track at x = 95.056 um
    if "m7_tracks" in faults:
        text = replace_once(text, r"(OBS\b.*?LAYER M7 ;\n)", r"\1     RECT  95.040 60.000 95.072 70.000 ;\n", "m7_tracks")

    with open(arguments.target, "w") as output:
        output.write(text)
    print("lef_faults: wrote %s with %s" % (arguments.target, ", ".join(faults)))


main()
