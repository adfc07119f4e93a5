#!/usr/bin/env python3
"""Merge the routed DEF with the kit's cell layouts into one GDS."""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a macro's")
    parser.add_argument("--empty", default="fakeram.*|fakeregfile.*",
                        help="cells that have no layout of their own and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology_file = os.path.join(args.platform, "KLayout", "asap7.lyt")
    technology = kdb.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")] \
        + sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
        + args.lef
    # Cells come in empty from the DEF and take their drawn layout below.
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cell layouts
    # Each kit cell that the DEF names is replaced by its drawn layout.
    cell_layouts = kdb.LoadLayoutOptions()
    cell_layouts.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(gds, cell_layouts)

    # cells with nothing drawn
    empty = re.compile(args.empty)
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if empty.fullmatch(cell.name):
            cell.clear()
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            missing.append(cell.name)
    if missing:
        sys.exit("gds: no layout for %s" % ", ".join(sorted(missing)[:20]))

    # Cells of the kit's GDS that the design does not use are dropped.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    layout.write(args.out)
    print("gds: %s, top %s, %d cells" % (args.out, top.name, len(used)))


if __name__ == "__main__":
    main()
