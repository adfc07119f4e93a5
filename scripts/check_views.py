#!/usr/bin/env python3
"""Holds the LEF abstract to the DEF and the plan's pins, each Liberty model to the block's own port slack, and each
SDC view to a standalone reader and to sign-off's port slack."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# A model's slack at a port may differ from the block's by this much, once the
# block's clock reconvergence credit is taken off (ps).
SLACK_TOLERANCE_PS = 5.0
# positions in um, compared to the DEF's database unit
POSITION_TOLERANCE_UM = 0.001

# The resets are bounded by a maximum delay that ignores the clock latency.
# The model turns that bound into a setup arc against the clock, with the
# insertion delay in it, so its reset slack is no measure of the block's.
BOUNDED_PORTS = ("rst_n", "presetn")
SLACK_TIMEOUT_S = 600

# An SDC view's slack at a port may differ from sign-off's by this much, once
# sign-off's reconvergence credit is taken off (ps). The view's delays are
# written to 0.01 ps.
SDC_SLACK_TOLERANCE_PS = 0.05
SDC_READ_TIMEOUT_S = 600

# Liberty that a standalone reader of a view gets, as flow/libraries.tcl reads it
PROCESSES = {"slow": "SS", "typical": "TT", "fast": "FF"}
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")

# Tcl commands and words that reach outside an SDC file
FILE_COMMANDS = {"source", "open", "exec", "load", "cd", "glob", "file", "package", "include", "socket"}
FILE_SUFFIXES = (".tcl", ".sdc", ".lib", ".gz", ".v", ".sv", ".spef", ".lef", ".def", ".odb", ".db", ".txt", ".log")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1

    def info(self, name, detail):
        print("INFO %s: %s" % (name, detail))


# LEF and DEF

def read_lef(text):
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError("LEF: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError("LEF: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, pin = match.groups()
        use = re.search(r"USE (\w+) ;", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if len(shapes) != 1:
            raise ValueError("LEF: pin %s has %d shapes, one expected" % (name, len(shapes)))
        pins[name] = shapes[0]
    if not pins:
        raise ValueError("LEF: no signal pins")
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ValueError("DEF: no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("DEF: no PINS section")
    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            raise ValueError("DEF: unreadable pin: %s" % entry.strip()[:80])
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shape or not place:
            raise ValueError("DEF: pin %s has no layer or place" % name.group(1))
        layer = shape.group(1)
        left, bottom, right, top = (int(value) for value in shape.groups()[1:])
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        corners = {
            "N": [(left, bottom), (right, top)],
            "S": [(-left, -bottom), (-right, -top)],
            "W": [(-bottom, left), (-top, right)],
            "E": [(bottom, -left), (top, -right)],
        }
        if orientation not in corners:
            raise ValueError("DEF: pin %s in orientation %s" % (name.group(1), orientation))
        (ax, ay), (bx, by) = corners[orientation]
        rect = (min(ax, bx) + x - x0, min(ay, by) + y - y0, max(ax, bx) + x - x0, max(ay, by) + y - y0)
        pins[name.group(1)] = (layer, tuple(value / units for value in rect))
    if len(pins) != int(section.group(1)):
        raise ValueError("DEF: %d pins read, %s declared" % (len(pins), section.group(1)))
    return ((x1 - x0) / units, (y1 - y0) / units), pins


def read_plan(path):
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3 or words[0] not in ("south", "west", "north", "east"):
            raise ValueError("%s:%d: not 'edge layer pins': %s" % (path, number, line))
        pins = []
        for word in words[2:]:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if bus:
                base, low, high = bus.group(1), int(bus.group(2)), int(bus.group(3))
                pins += ["%s[%d]" % (base, index) for index in range(low, high + 1)]
            else:
                pins.append(word)
        groups.append((words[0], words[1], pins))
    if not groups:
        raise ValueError("%s: no pins" % path)
    return groups


def side(rect, size):
    left, bottom, right, top = rect
    touched = [name for name, at in (("south", bottom <= POSITION_TOLERANCE_UM),
                                     ("west", left <= POSITION_TOLERANCE_UM),
                                     ("north", top >= size[1] - POSITION_TOLERANCE_UM),
                                     ("east", right >= size[0] - POSITION_TOLERANCE_UM)) if at]
    return touched[0] if len(touched) == 1 else "none" if not touched else "+".join(touched)


def along(edge, rect):
    # position along the edge in the plan's direction: south west to east,
    # west north to south, north west to east, east north to south
    centre_x, centre_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    return centre_x if edge in ("south", "north") else -centre_y


def check_pins(lef, design, plan, report):
    lef_size, lef_pins = lef
    die, def_pins = design
    report.item("lef/size", all(abs(a - b) <= POSITION_TOLERANCE_UM for a, b in zip(lef_size, die)),
                "LEF %.3f x %.3f um, die %.3f x %.3f um" % (lef_size + die))

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.item("lef/pins", not missing and not extra,
                "%d pins in the LEF, %d in the DEF%s%s" % (
                    len(lef_pins), len(def_pins),
                    ", missing from the LEF: " + " ".join(missing[:8]) if missing else "",
                    ", not in the DEF: " + " ".join(extra[:8]) if extra else ""))
    moved = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        (lef_layer, lef_rect), (def_layer, def_rect) = lef_pins[name], def_pins[name]
        if lef_layer != def_layer or any(abs(a - b) > POSITION_TOLERANCE_UM for a, b in zip(lef_rect, def_rect)):
            moved.append("%s (LEF %s %s, DEF %s %s)" % (name, lef_layer, fmt(lef_rect), def_layer, fmt(def_rect)))
    report.item("lef/shapes", not moved, "%d pins differ from the DEF%s" % (
        len(moved), ": " + "; ".join(moved[:4]) if moved else ""))

    planned = [pin for _, _, pins in plan for pin in pins]
    doubled = sorted({pin for pin in planned if planned.count(pin) > 1})
    unplanned = sorted(set(lef_pins) - set(planned))
    absent = sorted(set(planned) - set(lef_pins))
    report.item("plan/pins", not doubled and not unplanned and not absent,
                "%d pins in the plan's list, %d in the LEF%s%s%s" % (
                    len(planned), len(lef_pins),
                    ", twice in the list: " + " ".join(doubled[:8]) if doubled else "",
                    ", not in the list: " + " ".join(unplanned[:8]) if unplanned else "",
                    ", not in the LEF: " + " ".join(absent[:8]) if absent else ""))

    for edge in sorted({edge for edge, _, _ in plan}):
        wanted = [pin for group_edge, _, pins in plan if group_edge == edge for pin in pins]
        layers = {pin: layer for group_edge, layer, pins in plan if group_edge == edge for pin in pins}
        wrong = []
        for pin in wanted:
            if pin not in lef_pins:
                continue
            layer, rect = lef_pins[pin]
            found = side(rect, lef_size)
            if found != edge or layer != layers[pin]:
                wrong.append("%s on %s %s" % (pin, found, layer))
        report.item("lef/side/%s" % edge, not wrong, "%d pins planned on %s, %s%s" % (
            len(wanted), ", ".join(sorted(set(layers.values()))), "%d elsewhere: " % len(wrong) if wrong else "all there",
            "; ".join(wrong[:6])))

        placed = sorted((pin for pin in lef_pins if side(lef_pins[pin][1], lef_size) == edge),
                        key=lambda pin: along(edge, lef_pins[pin][1]))
        first = next((index for index, (a, b) in enumerate(zip(placed, wanted)) if a != b), None)
        if first is None and len(placed) != len(wanted):
            first = min(len(placed), len(wanted))
        report.item("lef/order/%s" % edge, first is None,
                    "%d pins in the plan's order" % len(placed) if first is None else
                    "position %d holds %s, the plan has %s there" % (
                        first + 1, placed[first] if first < len(placed) else "nothing",
                        wanted[first] if first < len(wanted) else "nothing"))

    others = sorted(pin for pin in lef_pins if side(lef_pins[pin][1], lef_size) not in {edge for edge, _, _ in plan})
    report.item("lef/side/other", not others, "%d pins off the planned edges%s" % (
        len(others), ": " + " ".join(others[:8]) if others else ""))


def fmt(rect):
    return "(%.3f %.3f %.3f %.3f)" % rect


# Liberty models against the block

def read_slack(path):
    references = {}
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["reference"] and len(words) == 5:
            references[words[1]] = (float(words[3]), float(words[4]))
        elif words[:1] == ["port"] and len(words) == 7:
            values = [None if word == "none" else float(word) for word in words[3:]]
            ports[words[1]] = (words[2], {"setup": tuple(values[0:2]), "hold": tuple(values[2:4])})
        else:
            raise ValueError("%s:%d: unreadable: %s" % (path, number, line))
    if not references or not ports:
        raise ValueError("%s: no references or no ports" % path)
    return references, ports


def group_of(port):
    for prefix in ("src_", "cand_", "res_", "dec_", "scan_in", "scan_out"):
        if port.startswith(prefix):
            return prefix.rstrip("_") if prefix.endswith("_") else "scan"
    if re.fullmatch(r"p(sel|enable|write|addr|wdata|rdata|ready|slverr)(\[\d+\])?|irq", port):
        return "apb"
    return port


def run_model(corner, lef, library, block, work, router):
    references, _ = read_slack(block)
    out = work / ("model.%s.txt" % corner)
    if out.exists():
        out.unlink()
    environment = dict(os.environ, SLACK_CORNER=corner, SLACK_VIEW="model", SLACK_OUT=str(out),
                       SLACK_LEF=str(lef), SLACK_LIB=str(library),
                       SLACK_REFERENCE=" ".join("%s %.3f %.3f" % (clock, *times) for clock, times in references.items()))
    log = work / ("model.%s.log" % corner)
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(router) + ["scripts/port_slack.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=SLACK_TIMEOUT_S)
    if result.returncode != 0 or not out.exists():
        tail = log.read_text().splitlines()[-5:]
        raise ValueError("the timer stopped on the %s model (exit %d), see %s: %s" % (
            corner, result.returncode, log, " | ".join(tail)))
    return out


def check_model(corner, block_path, model_path, report):
    _, block = read_slack(block_path)
    _, model = read_slack(model_path)
    missing = sorted(set(block) - set(model))
    report.item("liberty/%s/ports" % corner, not missing and len(model) == len(block),
                "%d ports in the model, %d in the block%s" % (
                    len(model), len(block), ", missing: " + " ".join(missing[:8]) if missing else ""))
    groups = {}
    for port in sorted(block):
        if port not in model:
            continue
        direction, block_checks = block[port]
        model_direction, model_checks = model[port]
        for check in ("setup", "hold"):
            key = (group_of(port), direction, check)
            entry = groups.setdefault(key, {"count": 0, "worst_block": None, "worst_model": None,
                                            "credit": 0.0, "gap": 0.0, "faults": [], "untimed": 0})
            block_slack, credit = block_checks[check]
            model_slack, _ = model_checks[check]
            if port in BOUNDED_PORTS:
                entry["bounded"] = True
            if block_slack is None and model_slack is None:
                entry["untimed"] += 1
                continue
            entry["count"] += 1
            if block_slack is None or model_slack is None:
                entry["faults"].append("%s %s: %s" % (port, check, "no path in the model" if model_slack is None
                                                      else "no path in the block"))
                continue
            expected = block_slack - abs(credit)
            gap = model_slack - expected
            entry["worst_block"] = block_slack if entry["worst_block"] is None else min(entry["worst_block"], block_slack)
            entry["worst_model"] = model_slack if entry["worst_model"] is None else min(entry["worst_model"], model_slack)
            entry["credit"] = max(entry["credit"], abs(credit))
            entry["gap"] = gap if abs(gap) > abs(entry["gap"]) else entry["gap"]
            if model_direction != direction:
                entry["faults"].append("%s is an %s in the model" % (port, model_direction))
            elif abs(gap) > SLACK_TOLERANCE_PS and port not in BOUNDED_PORTS:
                entry["faults"].append("%s %s: model %.1f ps, block %.1f ps less %.1f ps credit" % (
                    port, check, model_slack, block_slack, abs(credit)))
    for (group, direction, check), entry in sorted(groups.items()):
        name = "liberty/%s/%s/%s/%s" % (corner, group, direction, check)
        if not entry["count"]:
            report.info(name, "%d ports untimed in the block and in the model" % entry["untimed"])
            continue
        figures = "worst block %s ps, model %s ps, credit up to %.1f ps, largest gap %+.1f ps%s" % (
            "-" if entry["worst_block"] is None else "%.1f" % entry["worst_block"],
            "-" if entry["worst_model"] is None else "%.1f" % entry["worst_model"], entry["credit"], entry["gap"],
            ", %d untimed in both" % entry["untimed"] if entry["untimed"] else "")
        if entry.get("bounded") and not entry["faults"]:
            report.info(name, figures + "; a maximum-delay bound, not compared")
            continue
        ok = not entry["faults"]
        report.item(name, ok, "%d ports, %s%s" % (entry["count"], figures,
                                                  "" if ok else "; " + "; ".join(entry["faults"][:4])))


# SDC views

def liberty_files(platform, corner):
    if corner not in PROCESSES:
        raise ValueError("no corner %s" % corner)
    process = PROCESSES[corner]
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group in ("SIMPLE", "AO", "OA"):
            files.append(folder / ("asap7sc7p5t_%s_%s_%s_nldm_211120.lib.gz" % (group, flavour, process)))
        files.append(folder / ("asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz" % (flavour, process)))
        files.append(folder / ("asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (flavour, process)))
    files += [folder / ("%s.lib" % master) for master in SRAM_MASTERS]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise ValueError("no Liberty " + " ".join(missing[:3]))
    return files


def file_references(text):
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        code = line.strip()
        if not code or code.startswith("#"):
            continue
        commands = re.findall(r"(?:^|[\[;])\s*([^\s\[\]{};]+)", code)
        words = re.findall(r"[^\s\[\]{}\";]+", code)
        if any(word in FILE_COMMANDS or word.startswith(("read_", "write_")) for word in commands) or \
                any(re.match(r"(/|~/?|\.\.?/)[\w.$]", word) or "env(" in word or word.lower().endswith(FILE_SUFFIXES)
                    for word in words):
            found.append("line %d: %s" % (number, code[:80]))
    return found


def arrivals(text):
    return re.findall(r"^#\s+(\w+) mean insertion ([\d.]+) ps, ([\d.]+) ps early and ([\d.]+) ps late", text, re.M)


def read_session(name, corner, sdc, netlist, platform, reader, work):
    # Only the kit's and the SRAMs' Liberty, the netlist and the view. source
    # and exec are taken away before the view is read, so that a view which
    # leans on another file stops there.
    script = work / ("read.%s.tcl" % name)
    log = work / ("read.%s.log" % name)
    lines = ["read_liberty %s" % path for path in liberty_files(platform, corner)]
    lines += [
        "read_verilog %s" % Path(netlist).resolve(),
        "link_design lira",
        "foreach command {source exec} {",
        "    rename $command {}",
        "    proc $command {args} [list error \"$command is refused in a standalone view\"]",
        "}",
        "puts \"sdc view: read begins\"",
        "if {[catch {read_sdc %s} message]} {" % Path(sdc).resolve(),
        "    puts \"sdc view: error: $message\"",
        "}",
        "puts \"sdc view: read ends\"",
    ]
    script.write_text("\n".join(lines) + "\n")
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(reader) + [str(script)], stdout=stream, stderr=subprocess.STDOUT,
                                timeout=SDC_READ_TIMEOUT_S)
    text = log.read_text()
    begin = text.find("sdc view: read begins")
    end = text.find("sdc view: read ends")
    if result.returncode != 0 or begin < 0 or end < begin:
        tail = text.splitlines()[-3:]
        raise ValueError("the reader stopped (exit %d), see %s: %s" % (result.returncode, log, " | ".join(tail)))
    return [line.strip() for line in text[begin:end].splitlines()[1:]
            if re.match(r"(Warning|Error|sdc view: error)", line.strip())]


def check_sdc_read(views, netlist, platform, reader, jobs, work, report):
    for name, _, _, path in views:
        text = Path(path).read_text()
        found = file_references(text)
        report.item("sdc/%s/file" % name, not found, "no file reference" if not found else
                    "file reference on %s" % "; ".join(found[:3]))
        figures = arrivals(text)
        if figures:
            report.info("sdc/%s/arrival" % name, ", ".join(
                "%s mean insertion %s ps, %s ps early, %s ps late" % figure for figure in figures))

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        sessions = {name: pool.submit(read_session, name, corner, path, netlist, platform, reader, work)
                    for name, _, corner, path in views}
    for name, _, corner, _ in views:
        try:
            messages = sessions[name].result()
            report.item("sdc/%s/read" % name, not messages, "read alone at the %s corner, %s" % (
                corner, "no warning" if not messages else
                "%d warnings or errors: %s" % (len(messages), "; ".join(messages[:3]))))
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            report.item("sdc/%s/read" % name, False, "the check could not run: %s" % error)


def run_sdc_slack(name, mode, corner, sdc, database, router, work):
    out = work / ("slack.%s.txt" % name)
    if out.exists():
        out.unlink()
    environment = dict(os.environ, SLACK_CORNER=corner, SLACK_MODE=mode, SLACK_DB=str(database),
                       SLACK_SDC=str(Path(sdc).resolve()), SLACK_OUT=str(out))
    log = work / ("slack.%s.log" % name)
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(router) + ["scripts/sdc_slack.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=SLACK_TIMEOUT_S)
    if result.returncode != 0 or not out.exists():
        tail = log.read_text().splitlines()[-5:]
        raise ValueError("the timer stopped on %s (exit %d), see %s: %s" % (
            name, result.returncode, log, " | ".join(tail)))
    ports = {}
    for number, line in enumerate(out.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] != ["port"] or len(words) != 9:
            raise ValueError("%s:%d: unreadable: %s" % (out, number, line))
        values = [None if word == "none" else float(word) for word in words[3:]]
        ports[words[1]] = (words[2], {"setup": values[0:3], "hold": values[3:6]})
    if not ports:
        raise ValueError("%s: no ports" % out)
    return ports


def check_sdc_slack(name, ports, report):
    compared = 0
    untimed = 0
    worst = (0.0, "-")
    credit = 0.0
    faults = []
    for port, (_, checks) in sorted(ports.items()):
        for check in ("setup", "hold"):
            view, signoff, reconvergence = checks[check]
            if view is None and signoff is None:
                untimed += 1
                continue
            if view is None or signoff is None:
                faults.append("%s %s: %s" % (port, check, "no path under the view" if view is None
                                             else "no path under the constraints"))
                continue
            compared += 1
            gap = view - (signoff - abs(reconvergence))
            credit = max(credit, abs(reconvergence))
            if abs(gap) > abs(worst[0]):
                worst = (gap, "%s %s" % (port, check))
            if abs(gap) > SDC_SLACK_TOLERANCE_PS:
                faults.append("%s %s: view %.3f ps, constraints %.3f ps less %.3f ps credit" % (
                    port, check, view, signoff, abs(reconvergence)))
    ok = compared > 0 and not faults
    report.item("sdc/%s/slack" % name, ok,
                "%d port checks against the project's constraints, largest difference %+.3f ps (%s), "
                "sign-off's reconvergence credit up to %.1f ps taken off, %d untimed in both%s" % (
                    compared, worst[0], worst[1], credit, untimed,
                    "" if not faults else "; " + "; ".join(faults[:4])))


# bad inputs

def apply_edits(path, lef_text, libraries, work):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "move_pin" and len(words) == 4:
            lef_text = move_pin(lef_text, words[1], float(words[2]), float(words[3]))
        elif words[0] == "drop_arc" and len(words) == 4:
            corner, pin, kind = words[1:]
            text = Path(libraries[corner]).read_text()
            edited = drop_arc(text, pin, kind)
            target = work / ("edited_%s.lib" % corner)
            target.write_text(edited)
            libraries[corner] = target
        else:
            raise ValueError("unknown edit: " + line)
    return lef_text


def move_pin(text, name, dx, dy):
    pattern = re.compile(r"(^  PIN %s\s*$)(.*?)(^  END %s\s*$)" % (re.escape(name), re.escape(name)), re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise ValueError("edit: no pin %s in the LEF" % name)

    def shift(rect):
        values = [float(value) for value in rect.group(2).split()]
        moved = [values[0] + dx, values[1] + dy, values[2] + dx, values[3] + dy]
        return "%s%s ;" % (rect.group(1), " ".join("%.3f" % value for value in moved))

    body = re.sub(r"(RECT\s+)([-\d. ]+?) ;", shift, match.group(2))
    return text[:match.start(2)] + body + text[match.end(2):]


def drop_arc(text, pin, kind):
    start = text.find('pin("%s")' % pin)
    if start < 0:
        raise ValueError("edit: no pin %s in the Liberty" % pin)
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    pieces = []
    position = 0
    dropped = 0
    for match in re.finditer(r"\n      timing\(\) \{", body):
        close = body.find("\n      }", match.end())
        group = body[match.start():close + len("\n      }")]
        if re.search(r"timing_type : %s\s*;" % re.escape(kind), group):
            pieces.append(body[position:match.start()])
            position = close + len("\n      }")
            dropped += 1
    if not dropped:
        raise ValueError("edit: pin %s has no %s arc" % (pin, kind))
    pieces.append(body[position:])
    return text[:start] + "".join(pieces) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="design")
    parser.add_argument("--plan")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME:LIBERTY:BLOCK_SLACK")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER:FILE")
    parser.add_argument("--netlist")
    parser.add_argument("--platform")
    parser.add_argument("--reader", help="standalone timer for the SDC views, its script last")
    parser.add_argument("--db", help="routed database for the SDC views' slack; without it only their reading is checked")
    parser.add_argument("--router")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    try:
        pins = [args.lef, args.design, args.plan]
        if any(pins) and not all(pins):
            raise ValueError("--lef, --def and --plan go together")
        if not any(pins) and not args.corner and not args.sdc:
            raise ValueError("nothing to check")
        if (args.corner or (args.sdc and args.db)) and not args.router:
            raise ValueError("the timing models and the SDC views' slack need --router")
        if args.sdc and not (args.netlist and args.platform and args.reader):
            raise ValueError("--sdc needs --netlist, --platform and --reader")
        corners = [entry.split(":") for entry in args.corner]
        if any(len(entry) != 3 for entry in corners):
            raise ValueError("--corner takes NAME:LIBERTY:BLOCK_SLACK")
        views = []
        for entry in args.sdc:
            fields = entry.split(":")
            if len(fields) != 3 or fields[0] not in ("func", "shift") or fields[1] not in PROCESSES:
                raise ValueError("--sdc takes MODE:CORNER:FILE, not %s" % entry)
            if not Path(fields[2]).is_file():
                raise ValueError("no SDC view %s" % fields[2])
            views.append((Path(fields[2]).stem, fields[0], fields[1], Path(fields[2])))
        libraries = {name: Path(library) for name, library, _ in corners}
        lef = lef_path = None
        if args.lef:
            lef_text = Path(args.lef).read_text()
            lef_path = Path(args.lef)
            if args.edits:
                lef_text = apply_edits(args.edits, lef_text, libraries, work)
                lef_path = work / "edited.lef"
                lef_path.write_text(lef_text)
            lef = read_lef(lef_text)
            design = read_def(args.design)
            plan = read_plan(args.plan)
        elif args.edits:
            raise ValueError("--edits needs the LEF")
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL read: %s" % error)
        print("VIEWS FAIL: the inputs could not be read")
        return 2

    if lef:
        try:
            check_pins(lef, design, plan, report)
        except (ValueError, KeyError, IndexError) as error:
            report.item("lef", False, "the check could not run: %r" % error)

    for name, _, block in corners:
        try:
            model = run_model(name, lef_path, libraries[name], Path(block), work, args.router)
            check_model(name, Path(block), model, report)
        except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            report.item("liberty/%s" % name, False, "the check could not run: %s" % error)

    if views:
        check_sdc_read(views, args.netlist, args.platform, args.reader, args.jobs, work, report)
    if views and args.db:
        for name, mode, corner, path in views:
            try:
                ports = run_sdc_slack(name, mode, corner, path, Path(args.db), args.router, work)
                check_sdc_slack(name, ports, report)
            except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
                report.item("sdc/%s/slack" % name, False, "the check could not run: %s" % error)

    print("%s: %d failed" % ("VIEWS FAIL" if report.failed else "VIEWS PASS", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
