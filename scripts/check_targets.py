#!/usr/bin/env python3
"""Holds the clock arrival figures and the layout to the clock, hold, flavour and utilization targets."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# The specification's limits. Starting utilization comes from flow/settings.tcl.
SKEW_MAX_PS = 80.0
INSERTION_MAX_PS = 350.0
SRAM_LEAD_WINDOW_PS = (-40.0, -30.0)
# Sign-off holds the registers' clock pins to 60 ps at the typical corner in
# ASAP7 and leaves macro pins out. The SRAM clock pins are held to the same
# 60 ps at every corner reported, the slow one included, where edges are
# slowest. The SRAM views' clock tables span 9 to 227 ps.
SRAM_EDGE_MAX_PS = 60.0
HOLD_BUFFER_PCT_BELOW = 10.0
SLVT_PCT_MAX = 25.0
MACRO_COUNT = 15
UTILIZATION_TOLERANCE = 0.005

# The SRAM window is judged at the corner that the targets are timed at.
TIMED_CORNER = "slow"
MACRO_PREFIXES = ("fakeram", "fakeregfile")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
SLVT_SUFFIX = "_ASAP7_75t_SL"
LVT_SUFFIX = "_ASAP7_75t_L"


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = []
        self.complete = False


def read_layout(path):
    layout = Layout(path)
    site_count = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
    inside = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                elif line.startswith("ROW "):
                    match = site_count.match(line)
                    if not match:
                        raise ValueError("%s: unreadable row: %s" % (path, line.strip()))
                    site, x, y, across, up, step_x, step_y = match.groups()
                    layout.rows.append((site, int(x), int(y), int(across), int(up), int(step_x), int(step_y)))
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                layout.complete = True
                break
            pending += line
            if ";" in line:
                words = pending.split()
                if len(words) < 3 or words[0] != "-":
                    raise ValueError("%s: unreadable component: %s" % (path, pending.strip()))
                layout.components.append([words[1], words[2]])
                pending = ""
    if layout.units is None or not layout.rows or not layout.complete:
        raise ValueError("%s: no units, rows or complete COMPONENTS section" % path)
    return layout


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        kind = name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if line.startswith(("MACRO ", "SITE ")) and kind is None:
                kind, name = words[0], words[1]
            elif kind and words[:1] == ["SIZE"]:
                (macros if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
            elif kind and words == ["END", name]:
                kind = name = None
    return macros, sites


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}")
    return settings


def read_figures(paths):
    figures = {}
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 2:
                raise ValueError("%s:%d: not 'name value': %s" % (path, number, line))
            name, value = words
            if name in figures and figures[name] != value:
                raise ValueError("%s: %s is %s here and %s in another file" % (path, name, value, figures[name]))
            figures[name] = value
    return figures


def apply_edits(path, figures, layouts, macros):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "figure":
            figures[words[1]] = words[2]
        elif words[0] == "drop_figure":
            for name in fnmatch.filter(list(figures), words[1]):
                del figures[name]
        elif words[0] == "slvt":
            convert_to_slvt(layouts["def"], macros, float(words[1]))
        elif words[0] == "drop_macros":
            layout = layouts[words[1]]
            layout.components = [c for c in layout.components if not c[1].startswith(MACRO_PREFIXES)]
        elif words[0] == "truncate":
            layout = layouts[words[1]]
            layout.components = layout.components[:len(layout.components) // 2]
            layout.complete = False
        else:
            raise ValueError("unknown edit: " + line)


def convert_to_slvt(layout, macros, percent):
    cells = [c for c in layout.components if is_cell(c[1])]
    wanted = int(len(cells) * percent / 100.0) + 1
    count = sum(1 for c in cells if c[1].endswith(SLVT_SUFFIX))
    for component in cells:
        if count >= wanted:
            break
        if component[1].endswith(LVT_SUFFIX):
            faster = component[1][:-len(LVT_SUFFIX)] + SLVT_SUFFIX
            if faster in macros:
                component[1] = faster
                count += 1


def is_cell(master):
    return not master.startswith(MACRO_PREFIXES) and not master.startswith(PHYSICAL_PREFIXES)


def areas(layout, macros, sites):
    cells = sram = 0.0
    count = slvt = 0
    for name, master in layout.components:
        if master not in macros:
            raise ValueError("%s: %s has master %s, which no LEF holds" % (layout.path, name, master))
        width, height = macros[master]
        if master.startswith(MACRO_PREFIXES):
            sram += width * height
        elif is_cell(master):
            cells += width * height
            count += 1
            slvt += master.endswith(SLVT_SUFFIX)
    if not count:
        raise ValueError("%s: no standard cells" % layout.path)
    left = bottom = right = top = None
    for site, x, y, across, up, step_x, step_y in layout.rows:
        width, height = sites[site]
        x0, y0 = x / layout.units, y / layout.units
        x1 = x0 + max(across - 1, 0) * step_x / layout.units + width
        y1 = y0 + max(up - 1, 0) * step_y / layout.units + height
        left = x0 if left is None else min(left, x0)
        bottom = y0 if bottom is None else min(bottom, y0)
        right = x1 if right is None else max(right, x1)
        top = y1 if top is None else max(top, y1)
    core = (right - left) * (top - bottom)
    return {"cells": count, "slvt": slvt, "cell_area": cells, "macro_area": sram, "core_area": core,
            "utilization": (cells + sram) / core}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1

    def info(self, name, detail):
        print("INFO %s: %s" % (name, detail))


def number(figures, name):
    if name not in figures:
        return None, "figure %s missing" % name
    try:
        return float(figures[name]), ""
    except ValueError:
        return None, "figure %s unparsed: %r" % (name, figures[name])


def check_clocks(figures, layout, report):
    database = figures.get("database", "")
    same = Path(database).exists() and Path(database).resolve() == Path(layout).resolve()
    report.item("database", same, "figures measured on %s, layout %s" % (database or "?", layout))
    tree = figures.get("clock_tree")
    built = tree == "1"
    report.item("clock_tree", built, "arrivals from the clock tree of %s" % figures.get("database", "?") if built
                else "clock_tree is %s in %s, so the arrivals are ideal" % (tree, figures.get("database", "?")))
    others = {name.split(".")[0] for name in figures if name.endswith(".skew_ps")} - {TIMED_CORNER}
    corners = [TIMED_CORNER] + sorted(others)
    for corner in corners:
        for target, limit in (("skew", SKEW_MAX_PS), ("insertion", INSERTION_MAX_PS)):
            value, problem = number(figures, "%s.%s_ps" % (corner, target))
            name = "%s/%s" % (target, corner)
            if problem:
                report.item(name, False, problem)
            elif not built:
                report.item(name, False, "%.1f ps on ideal clocks is no measurement" % value)
            else:
                report.item(name, value <= limit, "%.1f ps, at most %.0f ps" % (value, limit))

    low, high = SRAM_LEAD_WINDOW_PS
    labels = [name.split(".")[1] for name in figures
              if name.startswith(TIMED_CORNER + ".") and name.endswith(".sram_ps")]
    count, problem = number(figures, "macros")
    pins, missing = number(figures, "sram_clock_pins")
    problem = problem or missing
    report.item("sram/count", not problem and count == MACRO_COUNT and pins == len(labels),
                problem or "%d macros, %d expected, %d of %d clock pins with arrivals" %
                (count, MACRO_COUNT, len(labels), pins))
    for label in labels:
        value, problem = number(figures, "%s.%s.sram_minus_launch_ps" % (TIMED_CORNER, label))
        name = "sram/%s" % label
        if problem:
            report.item(name, False, problem)
        elif not built:
            report.item(name, False, "%.1f ps on ideal clocks is no measurement" % value)
        else:
            report.item(name, low <= value <= high, "clock pin minus launching registers' mean %.1f ps, window %.0f to %.0f ps"
                        % (value, low, high))
        for corner in corners:
            if corner == TIMED_CORNER:
                continue
            value, problem = number(figures, "%s.%s.sram_minus_launch_ps" % (corner, label))
            report.info("sram/%s/%s" % (label, corner), problem or "%.1f ps, not judged at this corner" % value)

    for corner in corners:
        name = "sram_edge/%s" % corner
        slowest, problem = number(figures, "%s.sram_edge_max_ps" % corner)
        edges = {}
        for label in labels:
            edges[label], missing = number(figures, "%s.%s.sram_edge_ps" % (corner, label))
            problem = problem or missing
        if problem:
            report.item(name, False, problem)
        elif not built:
            report.item(name, False, "%.1f ps on ideal clocks is no measurement" % slowest)
        else:
            worst = max(edges, key=edges.get) if edges else "?"
            if edges and edges[worst] >= slowest:
                slowest = edges[worst]
            else:
                worst = "?"
            report.item(name, slowest <= SRAM_EDGE_MAX_PS, "slowest edge %.1f ps (%s) over %d SRAM clock pins, at most %.0f ps"
                        % (slowest, worst, len(edges), SRAM_EDGE_MAX_PS))


def check_hold(figures, report):
    share, problem = number(figures, "hold_buffer_pct")
    count, _ = number(figures, "hold_buffers")
    report.item("hold_buffers", not problem and share < HOLD_BUFFER_PCT_BELOW,
                problem or "%.2f%% of cell area in %d cells, under %.0f%%" % (share, count or 0, HOLD_BUFFER_PCT_BELOW))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", action="append", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--edits")
    args = parser.parse_args()

    platform = Path(args.platform) / "lef"
    lefs = [platform / "asap7_tech_1x_201209.lef"] + \
        [platform / ("asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("L", "SL", "R")] + \
        [platform / (master + ".lef") for master in ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")]
    try:
        macros, sites = read_lefs(lefs)
        target = float(read_settings(args.settings)["utilization"])
        figures = read_figures(args.figures)
        layouts = {"floorplan": read_layout(args.floorplan_def), "def": read_layout(args.final)}
        if args.edits:
            apply_edits(args.edits, figures, layouts, macros)
        for layout in layouts.values():
            if not layout.complete:
                raise ValueError("%s: COMPONENTS section cut short" % layout.path)
        start = areas(layouts["floorplan"], macros, sites)
        final = areas(layouts["def"], macros, sites)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL read: %s" % error)
        print("TARGETS FAIL: the inputs could not be read")
        return 2

    report = Report()
    for name, check in (("clocks", lambda: check_clocks(figures, args.final, report)),
                        ("hold_buffers", lambda: check_hold(figures, report))):
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError) as error:
            report.item(name, False, "the check could not run: %r" % error)
    report.item("slvt", 100.0 * final["slvt"] <= SLVT_PCT_MAX * final["cells"],
                "%d of %d cells (%.1f%%) in %s, at most %.0f%%" %
                (final["slvt"], final["cells"], 100.0 * final["slvt"] / final["cells"], args.final, SLVT_PCT_MAX))
    report.item("utilization/start", abs(start["utilization"] - target) <= UTILIZATION_TOLERANCE,
                "%.1f%% in %s (cells %.0f, SRAMs %.0f, core %.0f um2), target %.0f%%" %
                (100 * start["utilization"], args.floorplan_def, start["cell_area"], start["macro_area"],
                 start["core_area"], 100 * target))
    report.info("utilization/final", "%.1f%% in %s (cells %.0f, SRAMs %.0f, core %.0f um2)" %
                (100 * final["utilization"], args.final, final["cell_area"], final["macro_area"], final["core_area"]))
    print("%s: %d failed" % ("TARGETS FAIL" if report.failed else "TARGETS PASS", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
