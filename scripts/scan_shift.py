#!/usr/bin/env python3
"""Scan shift simulation of every chain of a placed or routed netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 15 + ["pclk"]
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MODEL_FILES = ["ICGx1_ASAP7_75t_L.sv", "fakeram_256x128.sv", "fakeram7_64x256.sv", "fakeregfile_128x64.sv"]
MACROS = {"fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64"}
PERIOD_NS = 10.0
PCLK_OFFSET_NS = 3.3
MARGIN = 200

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CONSTANT = re.compile(r"\d*'[bh][01xz]+|\d+")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


class Netlist:
    """Single-bit cell connections of a flat netlist, kept beside its text."""

    def __init__(self, text):
        start = text.index(");") + 2
        self.header = text[:start]
        self.statements = text[start:].split(";")
        self.cells = {}
        self.index = {}
        self.driver = {}
        for number, statement in enumerate(self.statements):
            assign = ASSIGN.match(statement)
            if assign:
                self.driver[assign.group(1)] = ("assign", assign.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("wire", "input", "output", "module"):
                continue
            master, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = dict(CONNECTION.findall(body))
            self.cells[name] = (master, pins)
            self.index[name] = number
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)

    def text(self):
        return self.header + ";".join(self.statements)

    def connect(self, name, pin, net):
        number = self.index[name]
        statement = self.statements[number]
        pattern = re.compile(r"\.%s\(\s*[^()]*?\s*\)" % pin)
        if not pattern.search(statement):
            raise ValueError("%s has no pin %s" % (name, pin))
        self.statements[number] = pattern.sub(lambda _: ".%s(%s)" % (pin, net), statement, count=1)

    def add(self, line):
        self.statements.insert(len(self.statements) - 1, "\n " + line)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.lockups = 0
        self.inverters = 0
        self.source = None
        self.error = None

    @property
    def length(self):
        return len(self.flops)

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


def trace_chain(netlist, index):
    """Walks from scan_out back to a scan_in port through flops, lockups and buffers."""
    chain = Chain(index)
    net = "scan_out[%d]" % index
    reader = None
    seen = set()
    while True:
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            chain.source = int(port.group(1))
            if chain.source != index:
                chain.error = "runs from scan_in[%d]" % chain.source
            break
        if net in seen:
            chain.error = "loops at net %s" % net
            break
        seen.add(net)
        if not net:
            chain.error = "%s of %s is open" % reader
            break
        if CONSTANT.fullmatch(net):
            chain.error = "%s of %s is tied to %s" % (reader + (net,))
            break
        driver = netlist.driver.get(net)
        if driver is None:
            chain.error = "net %s has no driver" % net
            break
        if driver[0] == "assign":
            if CONSTANT.fullmatch(driver[1]):
                chain.error = "net %s is tied to %s" % (net, driver[1])
                break
            net = driver[1]
            continue
        name, pin = driver
        master, pins = netlist.cells[name]
        reader = ("SI" if master.startswith("SDF") else "D" if master.startswith(("DLL", "DHL")) else "A", name)
        if master.startswith("SDF") and pin == "QN":
            chain.flops.append(name)
            net = pins.get("SI", "")
        elif master.startswith(("DLL", "DHL")) and pin == "Q":
            chain.lockups += 1
            net = pins.get("D", "")
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            net = pins.get("A", "")
        elif master.startswith(("INV", "CKINV")) and pin == "Y":
            chain.inverters += 1
            net = pins.get("A", "")
        else:
            chain.error = "net %s is driven by %s (%s)" % (net, name, master)
            break
    chain.flops.reverse()
    return chain


def clock_root(netlist, name):
    net = netlist.cells[name][1].get("CLK", "")
    for _ in range(64):
        if net in ("clk", "pclk"):
            return net
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "assign":
            return None
        master, pins = netlist.cells[driver[0]]
        if master.startswith("ICG"):
            net = pins.get("CLK", "")
        elif master.startswith(("BUF", "HB", "INV", "CKINV")):
            net = pins.get("A", "")
        else:
            return None
    return None


def clock_gate(netlist, name):
    """The clock gate nearest a flop on its clock path, if any."""
    net = netlist.cells[name][1].get("CLK", "")
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "assign":
            return None
        master, pins = netlist.cells[driver[0]]
        if master.startswith("ICG"):
            return driver[0]
        if not master.startswith(("BUF", "HB", "INV", "CKINV")):
            return None
        net = pins.get("A", "")
    return None


def read_chain_list(path):
    listed = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+(\w+)\s+(\d+) flops\s+(\d+) lockups\s+(\S+) \.\. (\S+)", line)
        if match:
            index = int(match.group(1))
            listed[index] = {
                "clock": match.group(2),
                "flops": int(match.group(3)),
                "lockups": int(match.group(4)),
                "first": match.group(5).replace("\\", ""),
                "last": match.group(6).replace("\\", ""),
            }
    return listed


# bad inputs
# Each edit names flops by their place in a chain of the unedited netlist,
# counted from 1 at scan_in, so that the same file fits every netlist.
def apply_edits(netlist, path):
    chains = [trace_chain(netlist, index) for index in range(len(CHAIN_CLOCKS))]

    def flop(chain, position):
        return chains[int(chain)].flops[int(position) - 1]

    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cut":
            netlist.connect(flop(words[1], words[2]), "SI", "")
        elif words[0] == "swap":
            first, second = flop(words[1], words[2]), flop(words[1], words[3])
            first_net = netlist.cells[first][1]["SI"]
            second_net = netlist.cells[second][1]["SI"]
            netlist.connect(first, "SI", second_net)
            netlist.connect(second, "SI", first_net)
        elif words[0] == "swap_out":
            first, second = ("scan_out[%s]" % word for word in words[1:3])
            first_cell, first_pin = netlist.driver[first]
            second_cell, second_pin = netlist.driver[second]
            netlist.connect(first_cell, first_pin, second)
            netlist.connect(second_cell, second_pin, first)
        elif words[0] == "tie_out":
            port = "scan_out[%s]" % words[1]
            cell, pin = netlist.driver[port]
            netlist.connect(cell, pin, "")
            netlist.add("assign %s = 1'b%s" % (port, words[2]))
        elif words[0] == "tie_flop_se":
            netlist.connect(flop(words[1], words[2]), "SE", "1'b0")
        elif words[0] == "tie_gate_se":
            flops = chains[int(words[1])].flops[int(words[2]) - 1:]
            gate = next((gate for gate in (clock_gate(netlist, name) for name in flops) if gate), None)
            if gate is None:
                raise ValueError("chain %s has no gated flop from %s on" % (words[1], words[2]))
            netlist.connect(gate, "SE", "1'b0")
        else:
            raise ValueError("unknown edit: " + line)
    return Netlist(netlist.text())


# cell models
# The kit ships its models for one threshold flavour only, so each flavour
# that the netlist uses gets a renamed copy. The project's own clock gate
# model replaces the kit's.
def write_cell_models(platform, masters, path):
    primitives = {}
    modules = {}
    for name in KIT_FILES:
        text = (Path(platform) / "verilog" / "stdcell" / name).read_text()
        for body in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
        for body in re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M):
            cell = re.match(r"module\s+(\w+)", body).group(1)
            modules.setdefault(cell, body)
    lines = ["`timescale 1ns/1ps", "`celldefine"] + list(primitives.values())
    missing = []
    for master in sorted(masters):
        if master == "ICGx1_ASAP7_75t_L":
            continue
        kit = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
        if kit not in modules:
            missing.append(master)
            continue
        body = modules[kit].replace(kit, master)
        # Sequential outputs get 10 ps so that the result does not hang on the
        # order in which a simulator takes the events of one time step. The
        # clock tree switches in zero time, and a flop on a deeper branch
        # could otherwise take its neighbour's new value.
        if re.match(r"(SDF|DFF|DLL|DHL)", master):
            body = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.01 (\2,", body, flags=re.M)
        lines.append(body)
    lines.append("`endcelldefine")
    Path(path).write_text("\n\n".join(lines) + "\n")
    return missing


# testbench
def write_testbench(path, pattern_path, cycles):
    Path(path).write_text("""`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 0;
  logic pclk = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [%(cycles)d];
  int core_cycle = 0;
  int apb_cycle = 0;

  always #%(half)g clk = ~clk;
  initial #%(offset)g forever #%(half)g pclk = ~pclk;

  lira dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .src_valid(1'b0), .src_data('0), .src_ready(),
    .cand_valid(1'b0), .cand_data('0), .cand_ready(),
    .res_ready(1'b0), .res_valid(), .res_data(),
    .dec_ready(1'b0), .dec_valid(), .dec_data(),
    .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr('0), .pwdata('0),
    .prdata(), .pready(), .pslverr(), .irq()
  );

  initial $readmemb("%(pattern)s", pattern);

  // sample before each new bit goes in
  always @(negedge clk) begin
    if (core_cycle < %(cycles)d) begin
      $display("SHIFT clk %%0d %%b", core_cycle, scan_out[14:0]);
      scan_in[14:0] <= pattern[core_cycle][14:0];
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge pclk) begin
    if (apb_cycle < %(cycles)d) begin
      $display("SHIFT pclk %%0d %%b", apb_cycle, scan_out[15]);
      scan_in[15] <= pattern[apb_cycle][15];
      apb_cycle <= apb_cycle + 1;
    end
  end

  initial begin
    wait (core_cycle == %(cycles)d && apb_cycle == %(cycles)d);
    $display("SHIFT done");
    $finish;
  end
endmodule
""" % {"cycles": cycles, "half": PERIOD_NS / 2, "offset": PCLK_OFFSET_NS, "pattern": pattern_path})


def patterns(count, cycles, seed):
    """A random sequence per chain, each opened by the chain's index as a marker."""
    streams = []
    for index in range(count):
        generator = random.Random(seed * 1000 + index)
        marker = [1, 1, 0] + [(index >> bit) & 1 for bit in range(4)] + [0, 1, 1]
        streams.append(marker + [generator.randint(0, 1) for _ in range(cycles - len(marker))])
    return streams


def judge(chain, streams, observed):
    """Compares one scan output with its input delayed by the chain length."""
    stream = streams[chain.index]
    length = chain.length
    checked = observed[length:]
    if len(checked) < MARGIN:
        return "only %d cycles after the chain filled" % len(checked)
    unknown = [t for t in range(length, len(observed)) if observed[t] not in "01"]
    if unknown:
        return "%s at scan_out in cycle %d, %d unknown cycles" % (observed[unknown[0]], unknown[0], len(unknown))
    wrong = [t for t in range(length, len(observed)) if int(observed[t]) != stream[t - length] ^ chain.parity]
    if not wrong:
        return None
    for source, other in enumerate(streams):
        for delay in range(len(observed) - MARGIN + 1):
            for parity in (0, 1):
                if all(observed[t] in "01" and int(observed[t]) == other[t - delay] ^ parity
                       for t in range(delay, len(observed))):
                    return "the pattern of scan_in[%d] out after %d cycles, %s, expected scan_in[%d] after %d, %s" % (
                        source, delay, "inverted" if parity else "true",
                        chain.index, length, "inverted" if chain.parity else "true")
    return "wrong bit in cycle %d, %d wrong cycles" % (wrong[0], len(wrong))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain list written by the stitching stage")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the top module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failed = 0

    # netlist and its chains
    try:
        netlist = Netlist(Path(args.netlist).read_text())
        if args.edits:
            netlist = apply_edits(netlist, args.edits)
        listed = read_chain_list(args.chains) if args.chains else {}
        if args.chains and len(listed) != len(CHAIN_CLOCKS):
            raise ValueError("the chain list holds %d chains, expected %d" % (len(listed), len(CHAIN_CLOCKS)))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL read: %s" % error)
        return 2
    chains = [trace_chain(netlist, index) for index in range(len(CHAIN_CLOCKS))]

    # structure
    problems = {chain.index: [] for chain in chains}
    owner = {}
    for chain in chains:
        if chain.error:
            problems[chain.index].append(chain.error)
        for name in chain.flops:
            if name in owner:
                problems[chain.index].append("%s also on chain %d" % (name, owner[name]))
            owner[name] = chain.index
        clocks = {clock_root(netlist, name) for name in chain.flops}
        if clocks - {CHAIN_CLOCKS[chain.index]}:
            problems[chain.index].append("flops on %s, expected %s only" % (
                ", ".join(sorted(str(c) for c in clocks)), CHAIN_CLOCKS[chain.index]))
        entry = listed.get(chain.index)
        if entry and not chain.error:
            ends = (chain.flops[0], chain.flops[-1]) if chain.flops else ("", "")
            traced = (chain.length, chain.lockups) + ends
            expected = (entry["flops"], entry["lockups"], entry["first"], entry["last"])
            if traced != expected:
                problems[chain.index].append(
                    "traced %d flops, %d lockups, %s .. %s, the chain list has %d, %d, %s .. %s" % (traced + expected))
    scan_flops = [name for name, (master, _) in netlist.cells.items() if master.startswith("SDF")]
    plain_flops = [name for name, (master, _) in netlist.cells.items() if master.startswith("DFF")]
    orphans = [name for name in scan_flops if name not in owner]
    if orphans:
        print("FAIL flops: %d of %d scan flops on no chain, %s first" % (len(orphans), len(scan_flops), orphans[0]))
        failed += 1
    elif plain_flops:
        print("FAIL flops: %d flops without scan, %s first" % (len(plain_flops), plain_flops[0]))
        failed += 1
    else:
        print("PASS flops: all %d scan flops on a chain" % len(scan_flops))

    # simulation
    # Every chain is simulated, a broken one too, so that its output is seen.
    longest = max(chain.length for chain in chains)
    cycles = longest + MARGIN
    streams = patterns(len(chains), cycles, args.seed)
    pattern_path = work / "pattern.mem"
    pattern_path.write_text("".join("".join(str(streams[index][t]) for index in reversed(range(len(chains)))) + "\n"
                                    for t in range(cycles)))
    (work / "netlist.v").write_text(netlist.text())
    masters = {master for master, _ in netlist.cells.values()} - MACROS
    missing = write_cell_models(args.platform, masters, work / "cells.v")
    if missing:
        print("FAIL read: no model for %s" % ", ".join(missing))
        return 2
    write_testbench(work / "scan_shift_tb.sv", pattern_path, cycles)
    models = [Path(args.models).resolve() / name for name in MODEL_FILES]
    sources = [work / "cells.v", *models, work / "netlist.v", work / "scan_shift_tb.sv"]
    (work / "files.f").write_text("".join("%s\n" % path for path in sources))
    command = args.simulator.format(files=work / "files.f", top="scan_shift_tb")
    simulation_started = time.time()
    try:
        run = subprocess.run(shlex.split(command), cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
        output = run.stdout
        if run.returncode:
            print("FAIL simulation: exit %d, see %s" % (run.returncode, work / "simulation.log"))
            failed += 1
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        print("FAIL simulation: no end after %d s" % args.timeout)
        failed += 1
    except OSError as error:
        print("FAIL simulation: %s" % error)
        return 2
    (work / "simulation.log").write_text(output)
    simulated = time.time() - simulation_started

    observed = {"clk": {}, "pclk": {}}
    for line in output.splitlines():
        match = re.match(r"SHIFT (clk|pclk) (\d+) (\S+)$", line)
        if match:
            observed[match.group(1)][int(match.group(2))] = match.group(3)
    if "SHIFT done" not in output:
        print("FAIL simulation: the run did not finish, see %s" % (work / "simulation.log"))
        print("\n".join(output.splitlines()[-20:]))
        failed += 1

    for chain in chains:
        clock = CHAIN_CLOCKS[chain.index]
        width = 1 if clock == "pclk" else len(CHAIN_CLOCKS) - 1
        bit = 0 if clock == "pclk" else chain.index
        trace = []
        for t in range(cycles):
            word = observed[clock].get(t, "")
            trace.append(word[width - 1 - bit] if len(word) == width else "?")
        verdict = judge(chain, streams, trace)
        if verdict:
            problems[chain.index].append(verdict)
        summary = "%s, %d flops, %d lockups, %s" % (clock, chain.length, chain.lockups,
                                                    "inverted" if chain.parity else "true")
        if problems[chain.index]:
            print("FAIL chain %d: %s: %s" % (chain.index, summary, "; ".join(problems[chain.index])))
            failed += 1
        else:
            print("PASS chain %d: %s" % (chain.index, summary))

    print("scan shift: %d cycles simulated in %.0f s, %.0f s in all" % (cycles, simulated, time.time() - started))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
