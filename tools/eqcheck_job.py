#!/usr/bin/env python3
"""Writes and runs the eqcheck job that proves a layout netlist equal to the RTL."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")


def libraries(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group in ("SIMPLE", "AO", "OA"):
            files.append(folder / ("asap7sc7p5t_%s_%s_SS_nldm_211120.lib.gz" % (group, flavour)))
        files.append(folder / ("asap7sc7p5t_INVBUF_%s_SS_nldm_220122.lib.gz" % flavour))
        files.append(folder / ("asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % flavour))
    files.extend(folder / (macro + ".lib") for macro in MACROS)
    return [str(f) for f in files]


def without_scan_outputs(source, target):
    """The scan outputs leave the netlist's port list and become wires."""
    text = Path(source).read_text()
    header = re.search(r"module lira\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() and p.strip() != "scan_out"]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        raise SystemExit("eqcheck job: no scan_out declaration in %s" % source)
    Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--netlist", help="netlist to prove, by default STAGE.v in the build folder")
    parser.add_argument("--hints", action="append",
                        help="stage folders of the synthesis runs behind the netlist, by default synth/stages")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    build = Path(os.path.realpath(args.build))
    work = build / "eqcheck" / args.stage
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    libs = libraries(args.platform)
    rtl = [os.path.realpath(f) for f in args.rtl.split()]

    reference = shlex.split(args.reference) + sum((["--lib", lib] for lib in libs), []) + \
        ["--remove-port", "scan_out", "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")] + rtl
    subprocess.run(reference, check=True)
    without_scan_outputs(args.netlist or build / (args.stage + ".v"), inputs / "net.v")
    hints = []
    for index, folder in enumerate(args.hints or [build / "synth" / "stages"]):
        name = "stages" if index == 0 else "stages_%d" % index
        shutil.copytree(folder, inputs / name)
        hints.append("'in/%s'" % name)

    findings = (inputs / "ref.findings").read_text()
    golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M) else "free"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'lira'",
        "verilog_design2_top: 'lira'",
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in libs),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: ['clk', 'pclk']",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        "ignored_cells: ['TAPCELL_ASAP7_75t_L']",
        "hints: [%s]" % ", ".join(hints),
        "threads: %s" % args.threads,
        "budget_wall_s: 3600",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run(shlex.split(args.run) + ["job.yaml"], cwd=work)
    print("equivalence of %s.v: %s" % (args.stage, "PASS" if result.returncode == 0 else "FAIL (exit %d)" % result.returncode))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
