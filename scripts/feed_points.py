#!/usr/bin/env python3
"""Supply feed points on the M9 straps, one a net at every node of a 30 um grid.

The encoder core's grid above the block meets it at points 30 um apart. For
each node of that grid the point goes to the centre line of the nearest M9
strap of each net. The output is the [power] sources table of the sign-off
configuration.
"""

import argparse
import re
import sys


def straps(def_text, net, layer):
    """Centre lines (x, y_low, y_high) of a net's upright straps on a layer, in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", def_text, re.S)
    if not section:
        sys.exit("feed points: no SPECIALNETS in the DEF")
    found = []
    for block in section.group(1).split("\n    - ")[0:]:
        block = block.strip()
        if not block.startswith("- %s " % net) and not block.startswith("%s " % net):
            continue
        wire = r"(?:NEW|ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)" % layer
        for width, x1, y1, x2, y2 in re.findall(wire, block):
            x1 = float(x1)
            y1 = float(y1)
            x2 = float(x1) if x2 == "*" else float(x2)
            y2 = float(y1) if y2 == "*" else float(y2)
            if x1 != x2:
                continue
            found.append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=30.0)
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    x_low, y_low, x_high, y_high = (float(value) / units for value in die.groups())

    columns = int((x_high - x_low) // args.pitch)
    rows = int((y_high - y_low) // args.pitch)
    x_start = x_low + (x_high - x_low - (columns - 1) * args.pitch) / 2
    y_start = y_low + (y_high - y_low - (rows - 1) * args.pitch) / 2

    print("# %d x %d feed points a net, %.0f um apart on %s (scripts/feed_points.py)"
          % (columns, rows, args.pitch, args.layer))
    for net in args.nets.split(","):
        lines = straps(text, net, args.layer)
        if not lines:
            sys.exit("feed points: %s has no %s straps" % (net, args.layer))
        points = []
        for row in range(rows):
            y = y_start + row * args.pitch
            for column in range(columns):
                x = x_start + column * args.pitch
                near = [line for line in lines if line[1] <= y <= line[2]]
                if not near:
                    sys.exit("feed points: no %s strap of %s crosses y = %.2f" % (args.layer, net, y))
                strap = min(near, key=lambda line: abs(line[0] - x))
                points.append('["%s", %.3f, %.3f]' % (args.layer, strap[0], y))
        print("sources.%s = [" % net)
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
