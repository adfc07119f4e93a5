#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
ROW_MASTER = "fakeram_256x128"
CHECKPOINT_MASTER = "fakeram7_64x256"
FIFO_MASTER = "fakeregfile_128x64"
SOUTH = [["src_valid", "src_ready", "src_data"], ["cand_valid", "cand_ready", "cand_data"], ["clk", "rst_n"],
         ["res_valid", "res_ready", "res_data"], ["dec_valid", "dec_ready", "dec_data"]]
WEST = [["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"],
        ["test_mode", "scan_en", "scan_in", "scan_out"]]
RESET_PORTS = {"rst_n", "presetn"}


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_layers = set()
        self.routed_layers = set()
        self.nets = {}


def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = Design()
    design.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.die = tuple(int(v) for v in die.groups())
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        design.components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": ORIENT.get(place.group(4)) if place else None,
        }
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\w+)", item)
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        design.pins[name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for item in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if item.startswith("- PLACEMENT") and rect:
            design.blockages.append((tuple(int(v) for v in rect.groups()), "SOFT" in item))
    for item in statements(text, "SPECIALNETS"):
        design.special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", item))
    for item in statements(text, "NETS"):
        name = item.split()[1]
        body = item.split("+")[0]
        design.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
        design.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", item))
    return design


def read_lefs(paths):
    sizes, directions = {}, {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, directions


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set (\w+) (.+)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}")
    return settings


def apply_edits(design, path):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "move_pin":
            pin = design.pins[words[1]]
            pin["x"], pin["y"] = int(words[2]), int(words[3])
        elif words[0] == "orient":
            match = [name for name, comp in design.components.items()
                     if comp["master"] in (ROW_MASTER, CHECKPOINT_MASTER, FIFO_MASTER) and re.search(words[1], name)]
            design.components[match[0]]["orient"] = words[2]
        elif words[0] == "drop_blockages":
            design.blockages = []
        elif words[0] == "cut_scan_in":
            port = "scan_in[%s]" % words[1]
            net = next(n for n, terms in design.nets.items() if ("PIN", port) in terms)
            while not any(pin == "SI" for _, pin in design.nets[net]):
                buffer = next(inst for inst, pin in design.nets[net] if pin == "A")
                net = next(n for n, terms in design.nets.items() if (buffer, "Y") in terms)
            design.nets[net] = [t for t in design.nets[net] if t[1] != "SI"]
        elif words[0] == "setting":
            design.settings_edits = getattr(design, "settings_edits", {})
            design.settings_edits[words[1]] = " ".join(words[2:])
        else:
            raise ValueError("unknown edit: " + line)


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail=""):
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))
        if not ok:
            self.failed += 1


def bus_order(groups, pins):
    order = []
    for group in groups:
        names = []
        for name in group:
            if name in pins:
                names.append(name)
            else:
                bits = sorted((int(m.group(1)), pin) for pin in pins
                              for m in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if m)
                names.extend(pin for _, pin in bits)
        order.append(names)
    return order


def check_pins(design, report):
    x0, y0, x1, y1 = design.die
    edge = 1.0 * design.units
    for side, groups, on_edge, key, reverse in (
            ("south", SOUTH, lambda p: p["y"] - y0 <= edge, "x", False),
            ("west", WEST, lambda p: p["x"] - x0 <= edge, "y", True)):
        names = [n for g in bus_order(groups, design.pins) for n in g]
        missing = [n for n in names if design.pins.get(n, {}).get("x") is None]
        off = [n for n in names if n not in missing and not on_edge(design.pins[n])]
        report.item("pins/%s/side" % side, not missing and not off,
                    "%d pins; missing %s; off the edge %s" % (len(names), missing[:3], off[:3]))
        coords = [design.pins[n][key] for n in names if n not in missing]
        ordered = sorted(coords, reverse=reverse) == coords and len(set(coords)) == len(coords)
        wrong = next((names[i] for i in range(1, len(coords))
                      if (coords[i] < coords[i - 1]) != reverse or coords[i] == coords[i - 1]), "")
        report.item("pins/%s/order" % side, ordered, "first out of order: %s" % wrong if wrong else "")
    expected = {n for side in (SOUTH, WEST) for g in bus_order(side, design.pins) for n in g}
    stray = sorted(n for n, p in design.pins.items() if p["use"] == "SIGNAL" and n not in expected)
    report.item("pins/all_listed", not stray, "not in the plan: %s" % stray[:5] if stray else "")


def component_rank(name):
    for rank, pattern in ((2, r"(^|[^a-z])cr([^a-z]|$)"), (1, r"(^|[^a-z])cb([^a-z]|$)"), (0, r"(^|[^a-z])(y|luma)([^a-z]|$)")):
        if re.search(pattern, name, re.I):
            return rank
    match = re.search(r"(\d+)\D*$", name)
    return int(match.group(1)) if match else 0


def check_macros(design, sizes, settings, core, report):
    units = design.units
    macros = {n: c for n, c in design.components.items() if c["master"] in (ROW_MASTER, CHECKPOINT_MASTER, FIFO_MASTER)}
    unplaced = [n for n, c in macros.items() if c["x"] is None or c["status"] not in ("FIXED", "FIRM", "PLACED", "COVER")]
    report.item("macros/placed", macros and not unplaced, "%d macros, unplaced %s" % (len(macros), unplaced[:3]))

    def of(master, pattern):
        found = [n for n, c in macros.items() if c["master"] == master and re.search(pattern, n, re.I)]
        return sorted(found, key=lambda n: (component_rank(n), n))

    row = of(ROW_MASTER, r"line") + of(ROW_MASTER, r"bank\\?\[?_?0[^0-9]") + of(ROW_MASTER, r"bank\\?\[?_?1[^0-9]")
    report.item("macros/row/count", len(row) == 9, "%d of 9 found as line buffer, bank 0, bank 1" % len(row))
    if len(row) != 9:
        return
    width, height = (v * units for v in sizes[ROW_MASTER])
    tops = [macros[n]["y"] + height for n in row]
    north = all(core[3] - top <= 2.16 * units for top in tops)
    report.item("macros/row/north_edge", north, "tops %.2f to %.2f um, core top %.2f um" %
                (min(tops) / units, max(tops) / units, core[3] / units))
    xs = [macros[n]["x"] for n in row]
    report.item("macros/row/data_flow_order", xs == sorted(xs), "west to east: line buffer, bank 0, bank 1")
    expected = ["MY", "R0"] * 4 + ["MY"]
    orients = [macros[n]["orient"] for n in row]
    bad = [n for n, o, e in zip(row, orients, expected) if o != e]
    report.item("macros/row/orientation", not bad, "pins face in pairs; wrong: %s" % bad[:3] if bad else "")
    channels = [(xs[i + 1] - xs[i] - width) / units for i in range(0, 8, 2)]
    channel_min = float(settings["channel_min"])
    report.item("macros/row/channels", all(c >= channel_min - 0.01 for c in channels),
                "facing pairs %s um, least %.1f" % (["%.2f" % c for c in channels], channel_min))

    checkpoints = of(CHECKPOINT_MASTER, r".")
    if len(checkpoints) in (2, 4):
        cw, ch = (v * units for v in sizes[CHECKPOINT_MASTER])
        points = [(macros[n]["x"], macros[n]["y"]) for n in checkpoints]
        columns = sorted({x for x, _ in points})
        rows = sorted({y for _, y in points})
        stacked = len(columns) == 2 and len(rows) == len(checkpoints) // 2
        corner = stacked and (core[2] - (columns[1] + cw) <= 2.16 * units and core[3] - (rows[-1] + ch) <= 2.16 * units
                              or columns[0] - core[0] <= 2.16 * units)
        facing = all(macros[n]["orient"] == ("MY" if macros[n]["x"] == columns[0] else "R0") for n in checkpoints)
        report.item("macros/checkpoints/stack", stacked and corner and facing,
                    "%d in facing columns at the north-east or the west edge" % len(checkpoints))
    else:
        report.item("macros/checkpoints/stack", False, "%d checkpoint macros" % len(checkpoints))

    fifo = of(FIFO_MASTER, r".")
    res = [p["x"] for n, p in design.pins.items() if n.startswith("res_") and p["x"] is not None]
    if len(fifo) == 2 and res:
        fw = sizes[FIFO_MASTER][0] * units
        centre = sum(macros[n]["x"] + fw / 2 for n in fifo) / 2
        near = min(res) <= centre <= max(res) and max(macros[n]["y"] for n in fifo) < (core[1] + core[3]) / 2
        report.item("macros/fifo/near_res_pins", near, "centre %.1f um, res_ pins %.1f to %.1f um" %
                    (centre / units, min(res) / units, max(res) / units))
    else:
        report.item("macros/fifo/near_res_pins", False, "%d FIFO macros" % len(fifo))

    halo = float(settings["macro_halo"]) * units
    hard = [rect for rect, soft in design.blockages if not soft]
    missing = []
    for name, macro in macros.items():
        mw, mh = (v * units for v in sizes[macro["master"]])
        x, y = macro["x"], macro["y"]
        probes = [(x - halo / 2, y + mh / 2), (x + mw + halo / 2, y + mh / 2), (x + mw / 2, y - halo / 2), (x + mw / 2, y + mh + halo / 2)]
        for px, py in probes:
            inside_core = core[0] < px < core[2] and core[1] < py < core[3]
            if inside_core and not any(r[0] <= px <= r[2] and r[1] <= py <= r[3] for r in hard):
                missing.append(name)
                break
    report.item("macros/keep_outs", hard and not missing, "no halo on %s" % missing[:3] if missing else "%d blockages" % len(hard))
    soft = sum(1 for _, s in design.blockages if s)
    report.item("macros/channel_blockages", soft >= 6, "%d soft blockages over channels" % soft)


def cell_area(design, sizes, skip=("TAPCELL",)):
    cells = macros = 0.0
    for comp in design.components.values():
        if comp["master"] not in sizes or comp["master"].startswith(skip):
            continue
        w, h = sizes[comp["master"]]
        if comp["master"] in (ROW_MASTER, CHECKPOINT_MASTER, FIFO_MASTER):
            macros += w * h
        else:
            cells += w * h
    return cells, macros


def check_outline(floorplan, sizes, settings, report):
    margin = float(settings["core_margin"]) * floorplan.units
    x0, y0, x1, y1 = floorplan.die
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    area = (core[2] - core[0]) * (core[3] - core[1]) / floorplan.units ** 2
    cells, macros = cell_area(floorplan, sizes)
    target = float(settings["utilization"])
    utilization = (cells + macros) / area
    report.item("outline/utilization", abs(utilization - target) <= 0.005,
                "%.1f%% at the floorplan (cells %.0f, SRAMs %.0f, core %.0f um2), target %.0f%%" %
                (100 * utilization, cells, macros, area, 100 * target))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.item("outline/aspect", abs(aspect - float(settings["aspect_ratio"])) <= 0.05, "%.2f:1" % aspect)
    return core


def check_layers(design, settings, report):
    signal = re.fullmatch(r"M(\d)-M(\d)", settings["signal_layers"])
    low, high = int(signal.group(1)), int(signal.group(2))
    power = settings["power_layers"].split()
    report.item("layers/signal", low >= 1 and high == 7, "signal routing %s" % settings["signal_layers"])
    report.item("layers/power_only", power == ["M8", "M9"] and not (design.routed_layers & set(power)),
                "power layers %s, signal wires on %s" % (power, sorted(design.routed_layers & set(power))))
    report.item("layers/power_grid", set(power) <= design.special_layers, "grid on %s" % sorted(design.special_layers))
    pins_high = sorted({p["layer"] for p in design.pins.values() if p["use"] == "SIGNAL" and p["layer"]
                        and int(p["layer"][1:]) > high})
    report.item("layers/pins", not pins_high, "pins above M%d: %s" % (high, pins_high) if pins_high else "")


def check_scan(design, directions, settings, report):
    drivers, loads, of_inst = {}, {}, {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                of_inst[("PIN", pin)] = net
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = design.components.get(inst, {}).get("master")
            direction = directions.get(master, {}).get(pin)
            of_inst[(inst, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    ports_on = {}
    for (inst, pin), net in of_inst.items():
        if inst == "PIN":
            ports_on.setdefault(net, set()).add(pin)

    def master(inst):
        return design.components.get(inst, {}).get("master", "")

    def clock_root(inst):
        net = of_inst.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in ports_on and {"clk", "pclk"} & ports_on[net]:
                return min({"clk", "pclk"} & ports_on[net])
            source = drivers.get(net)
            if not source:
                return None
            cell = master(source[0])
            if cell.startswith("ICG"):
                net = of_inst.get((source[0], "CLK"))
            elif re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = of_inst.get((source[0], "A"))
            else:
                return None
        return None

    # Repair may have put buffers into a chain, so the next scan input is
    # searched through buffers and inverters.
    def scan_loads(net):
        found, ports, frontier = [], set(), [net]
        for _ in range(16):
            following = []
            for current in frontier:
                if current is None:
                    continue
                ports.update(ports_on.get(current, ()))
                for inst, pin in loads.get(current, []):
                    cell = master(inst)
                    if (pin == "SI" and cell.startswith("SDF")) or (pin == "D" and cell.startswith("DLL")):
                        found.append((inst, pin))
                    elif pin == "A" and re.match(r"(BUF|HB|INV)", cell):
                        following.append(of_inst.get((inst, "Y")))
            frontier = following
        return found, ports

    flops = [n for n, c in design.components.items() if c["master"].startswith("SDF")]
    domain = {f: clock_root(f) for f in flops}

    def first_stage(inst):
        frontier = [of_inst.get((inst, "D"))]
        for _ in range(4):
            following = []
            for net in frontier:
                if net is None:
                    continue
                if RESET_PORTS & ports_on.get(net, set()):
                    return True
                source = drivers.get(net)
                if not source:
                    continue
                if source[0] in domain:
                    if domain[source[0]] != domain[inst]:
                        return True
                    continue
                for pin, direction in directions.get(master(source[0]), {}).items():
                    if direction == "INPUT":
                        following.append(of_inst.get((source[0], pin)))
            frontier = following
        return False

    chains, problems, seen = [], [], set()
    count = int(settings["chain_count"])
    for index in range(count):
        net = of_inst.get(("PIN", "scan_in[%d]" % index))
        members, end = [], None
        for _ in range(len(flops) + 1000):
            nexts, reached = scan_loads(net)
            if not nexts:
                end = "scan_out[%d]" % index in reached
                break
            inst, pin = nexts[0]
            members.append(inst)
            net = of_inst.get((inst, "QN" if pin == "SI" else "Q"))
        scan = [m for m in members if m in domain]
        seen.update(scan)
        domains = {domain[m] for m in scan}
        chains.append((index, len(scan), domains, end, scan[-1] if scan else None))
        if not end or not scan:
            problems.append("chain %d does not reach scan_out[%d]" % (index, index))
        elif len(domains) != 1:
            problems.append("chain %d crosses domains %s" % (index, sorted(d or "?" for d in domains)))
        elif first_stage(scan[-1]):
            problems.append("chain %d ends on synchronizer first stage %s" % (index, scan[-1]))
    report.item("scan/chains", not problems, "; ".join(problems[:3]) if problems else "%d chains reach their outputs" % count)
    per_domain = {}
    for _, _, domains, _, _ in chains:
        for d in domains:
            per_domain[d] = per_domain.get(d, 0) + 1
    wanted = {"clk": int(settings["core_chains"]), "pclk": count - int(settings["core_chains"])}
    report.item("scan/domains", per_domain == wanted, "chains per clock %s, expected %s" % (per_domain, wanted))
    left = [f for f in flops if f not in seen]
    plain = [n for n, c in design.components.items() if re.match(r"DFF", c["master"])]
    report.item("scan/coverage", not left and not plain,
                "%d scan flops in chains; %d left out, %d plain flops" % (len(seen), len(left), len(plain)))
    lengths = [c[1] for c in chains if "clk" in c[2]]
    if lengths:
        report.item("scan/balance", max(lengths) <= 1.1 * min(lengths) + 10,
                    "core chains of %d to %d flops" % (min(lengths), max(lengths)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--edits")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"] + \
        [platform / "lef" / ("asap7sc7p5t_28_%s_1x_220121a.lef" % t) for t in ("L", "SL", "R")] + \
        [platform / "lef" / (m + ".lef") for m in (ROW_MASTER, CHECKPOINT_MASTER, FIFO_MASTER)]
    try:
        sizes, directions = read_lefs(lefs)
        settings = read_settings(args.settings)
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan_def)
        if args.edits:
            apply_edits(placed, args.edits)
            settings.update(getattr(placed, "settings_edits", {}))
        for key in ("utilization", "aspect_ratio", "core_margin", "macro_halo", "channel_min",
                    "signal_layers", "power_layers", "chain_count", "core_chains"):
            if key not in settings:
                raise KeyError("setting %s missing from %s" % (key, args.settings))
        if not placed.components or not placed.nets or not floorplan.components:
            raise ValueError("a DEF holds no components or nets")
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print("FAIL read: %s" % error)
        return 2

    report = Report()
    core = check_outline(floorplan, sizes, settings, report)
    for name, check in (("macros", lambda: check_macros(placed, sizes, settings, core, report)),
                        ("pins", lambda: check_pins(placed, report)),
                        ("layers", lambda: check_layers(placed, settings, report)),
                        ("scan", lambda: check_scan(placed, directions, settings, report))):
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError, AttributeError) as error:
            report.item(name, False, "the check could not run: %r" % error)
    print("%s: %d failed" % ("FLOORPLAN FAIL" if report.failed else "FLOORPLAN PASS", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
