#!/usr/bin/env python3
"""Fan-in cones that a functional ECO copies from the resynthesized netlist into the routed database."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK", "clk"}
LOGIC_LIBRARIES = ["asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
                   "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]


def read_directions(lef_files):
    """Signal pin directions of every cell and macro, and the names of the macros."""
    directions = {}
    blocks = set()
    for path in lef_files:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions, blocks


class Netlist:
    """A flat gate-level netlist, one bit a net."""

    def __init__(self, path, directions, blocks):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.blocks = blocks
        self.kept = set()
        for statement in body.split(";"):
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                bits = [name] if high is None else ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("wire", "module", "assign"):
                continue
            master, name, connections = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                elif net:
                    pins[pin] = net
            pin_directions = directions[master]
            outputs = {pin for pin in pins if pin_directions.get(pin, pin_directions.get(pin.split("[")[0])) == "OUTPUT"}
            self.cells[name] = (master, pins, outputs)
            for pin in outputs:
                self.driver[pins[pin]] = (name, pin)
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.blocks:
            return "macro"
        if SEQUENTIAL.match(master):
            return "sequential"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def leaf(self, net):
        """The name under which both netlists know a net that no logic cell drives, or None."""
        source = self.driver.get(net)
        if source is None:
            return ("open", net)
        cell, pin = source
        if cell == "port":
            return ("port", pin)
        kind = self.kind(cell)
        if kind == "tie":
            return ("const", "1" if self.cells[cell][0].startswith("TIEHI") else "0")
        if kind in ("sequential", "macro") or cell in self.kept:
            return ("pin", cell, pin)
        return None

    def endpoints(self):
        """Register and clock gate inputs, macro inputs and output ports, each with its net."""
        found = {}
        for name, (master, pins, outputs) in self.cells.items():
            if self.kind(name) not in ("sequential", "macro") or master.startswith(("DLL", "DHL")):
                continue
            for pin, net in pins.items():
                if pin in outputs or pin in CLOCK_PINS or pin in ("SI", "SE") and master.startswith("SDF"):
                    continue
                found[(name, pin)] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                found[("port", port)] = port
        return found

    def cone(self, nets):
        """Logic cells from some nets back to their leaves."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None:
                continue
            seen.add(current)
            cell = self.driver[current][0]
            cells.add(cell)
            master, pins, outputs = self.cells[cell]
            stack.extend(n for p, n in pins.items() if p not in outputs)
        return cells


def exact_signatures(netlist):
    """A hash of each net's cone with masters and pins as written, to see how stable synthesis is."""
    memo = {}

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                memo[current] = hash(leaf)
                stack.pop()
                continue
            master, pins, outputs = netlist.cells[netlist.driver[current][0]]
            waiting = [n for p, n in pins.items() if p not in outputs and n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            inputs = tuple((p, memo[n]) for p, n in sorted(pins.items()) if p not in outputs)
            memo[current] = hash((master, netlist.driver[current][1], inputs))
        return memo[net]

    return signature


def write_miter(old, new, ends, path):
    """Both netlists' logic in one module: shared leaves in, each endpoint's two nets out."""
    names = {}
    leaves = {}

    def net_name(netlist, tag, net):
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return "1'b" + leaf[1]
            return leaves.setdefault(leaf, "leaf_%d" % len(leaves))
        return names.setdefault((tag, net), "%s_net_%d" % (tag, len(names)))

    lines = []
    for tag, netlist in (("old", old), ("new", new)):
        for cell in sorted(netlist.cone(ends[tag])):
            master, pins, outputs = netlist.cells[cell]
            # Flavours share their functions, so every cell is read as its LVT twin.
            master = re.sub(r"_ASAP7_75t_(SL|R)$", "_ASAP7_75t_L", master)
            connections = ", ".join(".%s(%s)" % (pin, net_name(netlist, tag, net)) for pin, net in sorted(pins.items()))
            lines.append("  %s cell_%d (%s);" % (master, len(lines), connections))
    outputs = []
    for index, (old_net, new_net) in enumerate(zip(ends["old"], ends["new"])):
        outputs.append("old_end_%d" % index)
        outputs.append("new_end_%d" % index)
        lines.append("  assign old_end_%d = %s;" % (index, net_name(old, "old", old_net)))
        lines.append("  assign new_end_%d = %s;" % (index, net_name(new, "new", new_net)))
    ports = sorted(leaves.values()) + outputs
    declarations = ["  input %s;" % name for name in sorted(leaves.values())]
    declarations += ["  output %s;" % name for name in outputs]
    declarations += ["  wire %s;" % name for name in names.values()]
    text = "module cones (%s);\n%s\n%s\nendmodule\n" % (", ".join(ports), "\n".join(declarations), "\n".join(lines))
    Path(path).write_text(text)


def output_literals(path):
    """Output literals of a binary AIGER file, which are written as text after its header."""
    with open(path, "rb") as stream:
        header = stream.readline().split()
        inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
        for _ in range(latches):
            stream.readline()
        return [int(stream.readline()) for _ in range(outputs)]


def prove(old, new, common, work, platform):
    """Endpoints whose old and new functions the SAT sweep proves equal."""
    work.mkdir(parents=True, exist_ok=True)
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    ends = {"old": [old_ends[end] for end in common], "new": [new_ends[end] for end in common]}
    write_miter(old, new, ends, work / "cones.v")
    libraries = " ".join("read_liberty -ignore_miss_func %s/lib/NLDM/%s;" % (platform, name) for name in LOGIC_LIBRARIES)
    script = "%s read_verilog %s; hierarchy -top cones; flatten; techmap; opt_clean; aigmap; write_aiger -map %s %s" % (
        libraries, work / "cones.v", work / "cones.map", work / "cones.aig")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(work / "yosys.log", "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], check=True, env=environment, stdout=log, stderr=subprocess.STDOUT)
    # Nodes that the sweep proves equal are merged, so an endpoint whose two
    # outputs end on the same literal is proved unchanged. A pair left
    # undecided counts as changed, which only costs a larger patch.
    sweep = "read %s; &get -n; &fraig -x; &put; write_aiger %s" % (work / "cones.aig", work / "swept.aig")
    with open(work / "abc.log", "w") as log:
        subprocess.run(["yosys-abc", "-c", sweep], check=True, env=environment, stdout=log, stderr=subprocess.STDOUT)
    order = {}
    for line in (work / "cones.map").read_text().splitlines():
        words = line.split()
        if words[0] == "output":
            order[words[3]] = int(words[1])
    literals = output_literals(work / "swept.aig")

    # The map leaves out constant outputs, whose literal is their value.
    def literal(netlist, tag, index):
        name = "%s_end_%d" % (tag, index)
        if name in order:
            return literals[order[name]]
        leaf = netlist.leaf(ends[tag][index])
        if leaf is None or leaf[0] != "const":
            raise SystemExit("eco cones: output %s is missing from the miter's map" % name)
        return int(leaf[1])

    return [literal(old, "old", index) == literal(new, "new", index) for index in range(len(common))]


def module_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, blocks = read_directions(args.lef)
    old = Netlist(args.old, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    # Cells that the RTL instantiates by name (the reset synchronizers' gates)
    # are in both netlists and in the layout under that name, so a cone stops
    # at them rather than copying them.
    named = {name for name in old.cells if not re.match(r"^_\d+_$", name) and old.kind(name) == "logic"}
    old.kept = new.kept = named & {name for name in new.cells if new.kind(name) == "logic"}
    print("eco cones: %d cells instantiated by name taken as leaves" % len(old.kept))

    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("eco cones: the patch changes the top ports, which the ECO does not handle")

    # endpoints of both netlists
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    common = sorted(set(old_ends) & set(new_ends))
    added = sorted(end for end in new_ends if end[0] != "port" and end[0] not in old.cells)
    removed = sorted({end[0] for end in old_ends if end[0] != "port" and end[0] not in new.cells})

    # how far synthesis keeps an unchanged cone as it was
    old_exact = exact_signatures(old)
    new_exact = exact_signatures(new)
    differing = [end for end in common if old_exact(old_ends[end]) != new_exact(new_ends[end])]
    counts = Counter(module_of(end[0] if end[0] != "port" else end[1]) for end in differing)
    print("eco cones: %d endpoints in both netlists, %d with a cone that differs cell for cell" % (len(common), len(differing)))
    print("eco cones: by unit: %s" % (", ".join("%s %d" % item for item in counts.most_common()) or "none"))

    # Synthesis maps unchanged logic differently from one run to the next,
    # so the cones are compared by function.
    equal = prove(old, new, common, Path(args.work), args.platform)
    changed = [end for end, same in zip(common, equal) if not same]
    counts = Counter(module_of(end[0] if end[0] != "port" else end[1]) for end in changed)
    print("eco cones: %d endpoints differ in function: %s" % (len(changed), ", ".join("%s %d" % item for item in counts.most_common()) or "none"))

    ports = [end[1] for end in changed if end[0] == "port"]
    if ports:
        raise SystemExit("eco cones: the output ports %s change, which the ECO does not handle" % ", ".join(ports))

    # clocks of the new registers, traced to a port or a clock gate
    def clock_branch(name):
        net = new.cells[name][1]["CLK"]
        while True:
            source = new.driver[net]
            if source[0] == "port":
                return "port", source[1]
            master = new.cells[source[0]][0]
            if master.startswith("ICG"):
                return "gate", source[0]
            if not master.startswith(("BUF", "HB")):
                raise SystemExit("eco cones: the clock of %s comes through %s" % (name, master))
            net = new.cells[source[0]][1]["A"]

    # cones to copy
    new_registers = sorted({end[0] for end in added if new.kind(end[0]) == "sequential"})
    for name in new_registers:
        if not re.match(r"^DFFHQNx\d_", new.cells[name][0]):
            raise SystemExit("eco cones: the new register %s is a %s, which has no scan twin" % (name, new.cells[name][0]))
    cells = new.cone(new_ends[end] for end in changed + added)
    leaves = {}
    for name in cells:
        master, pins, outputs = new.cells[name]
        for pin, net in pins.items():
            leaf = new.leaf(net)
            if pin in outputs or leaf is None:
                continue
            if leaf[0] == "pin" and leaf[1] not in new_registers:
                if leaf[1] not in old.cells:
                    raise SystemExit("eco cones: %s, which a cone reads, is neither old nor a new register" % leaf[1])
                if new.kind(leaf[1]) == "sequential" and not leaf[1].startswith("ICG") and leaf[2] != "QN":
                    raise SystemExit("eco cones: %s is read from %s, but the layout's flops give QN alone" % leaf[1:])
            leaves[net] = leaf
    for end in changed + added:
        leaf = new.leaf(new_ends[end])
        if leaf is not None:
            leaves[new_ends[end]] = leaf

    lines = ["# cones of %s against %s" % (args.new, args.old)]
    for name in new_registers:
        kind, root = clock_branch(name)
        master, pins, outputs = new.cells[name]
        lines.append("register %s %s %s %s D=%s QN=%s" % (name, master, kind, root, pins["D"], pins["QN"]))
    for name in sorted(cells):
        master, pins, outputs = new.cells[name]
        lines.append("cell %s %s %s" % (name, master, " ".join("%s=%s" % item for item in sorted(pins.items()))))
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "pin" and leaf[1] in new_registers:
            continue
        lines.append("leaf %s %s" % (net, " ".join(leaf)))
    for end in changed:
        lines.append("endpoint %s %s %s" % (end[0], end[1], new_ends[end]))
    for name in removed:
        lines.append("removed %s" % name)
    Path(args.out).write_text("\n".join(lines) + "\n")

    print("eco cones: %d changed endpoints, %d new registers, %d registers dropped, %d cells to copy, %d leaves"
          % (len(changed), len(new_registers), len(removed), len(cells), len(leaves)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
