#!/usr/bin/env python3
"""Power of a sign-off run by unit and group, as tables for a run record."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Power that the specification states for each SRAM instance, added by the
# sign-off power check whatever the activity (mW).
STATED_MW = {"fakeram_256x128": 6.0, "fakeram7_64x256": 3.0, "fakeregfile_128x64": 2.0}
GROUPS = ("stated", "macro", "sequential", "clock", "combinational")


def unit_of(instance, group):
    # Registers, gates and macros keep their hierarchical names; the logic
    # between them is flattened, so only its group is known.
    match = re.match(r"^(g_lane\[\d+\]\.u_lane|u_[a-z_]+)\.", instance)
    if match:
        return match.group(1)
    if group == "clock":
        return "clock tree"
    if group == "combinational":
        return "flattened logic"
    return "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="the power folder of a sign-off run")
    parser.add_argument("--out", help="RST file to write; standard output if left out")
    args = parser.parse_args()
    folder = Path(args.power)

    groups = {}
    clocks = folder / "clocks.log"
    lines = clocks.read_text().splitlines()
    if not lines or lines[-1] != "SCRIPT FINISHED":
        sys.exit("FAIL %s: not finished" % clocks)
    for line in lines:
        words = line.split(" ", 2)
        if words[0] == "GROUP" and len(words) == 3:
            groups[words[2]] = words[1]
        elif words[0] not in ("CLOCK", "SCRIPT"):
            sys.exit("FAIL %s: unparsed line: %s" % (clocks, line))

    table = defaultdict(float)
    count = 0
    with open(folder / "instances.tsv") as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("FAIL instances.tsv: unexpected header %s" % header)
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("FAIL instances.tsv: unparsed line: %s" % line.strip())
            instance, cell = fields[0], fields[1]
            total_mw = float(fields[5]) * 1e3
            if cell in STATED_MW:
                group = "macro"
                table[(unit_of(instance, group), "stated")] += STATED_MW[cell]
            else:
                group = groups.get(instance, "combinational")
            table[(unit_of(instance, group), group)] += total_mw
            count += 1
    if count == 0:
        sys.exit("FAIL instances.tsv: no instances")

    units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(table[(unit, g)] for g in GROUPS))
    rows = []
    for unit in units:
        values = [table[(unit, group)] for group in GROUPS]
        rows.append(["``%s``" % unit if unit.startswith(("u_", "g_")) else unit]
                    + ["%.2f" % value for value in values] + ["%.2f" % sum(values)])
    totals = [sum(table[(unit, group)] for unit in units) for group in GROUPS]
    rows.append(["total"] + ["%.2f" % value for value in totals] + ["%.2f" % sum(totals)])

    heads = ["Unit", "Stated", "SRAM views", "Sequential", "Clock", "Combinational", "Total"]
    widths = [max(len(row[i]) for row in rows + [heads]) for i in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    for row in rows:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    text.append(rule)
    output = "\n".join(line.rstrip() for line in text) + "\n"
    if args.out:
        Path(args.out).write_text(output)
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    main()
