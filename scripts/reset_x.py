#!/usr/bin/env python3
"""Four-state reset runs of the RTL or a netlist, started from unknown state."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import MACROS, MODEL_FILES, Netlist, write_cell_models  # noqa: E402

TESTS = ["together", "core_first", "apb_first"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="run this netlist instead of the RTL")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--testbench", default="tb/lira_reset_x_tb.sv")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the top module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tests", default=",".join(TESTS))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = [Path(args.models).resolve() / name for name in MODEL_FILES]

    # design files
    try:
        if args.netlist:
            netlist = Netlist(Path(args.netlist).read_text())
            masters = {master for master, _ in netlist.cells.values()} - MACROS
            missing = write_cell_models(args.platform, masters, work / "cells.v")
            if missing:
                raise ValueError("no model for %s" % ", ".join(missing))
            sources = [work / "cells.v", *models, Path(args.netlist).resolve()]
        else:
            # File names count from the project's root, as for the sign-off
            # command, so a design file of a patched copy (an ECO's) serves too.
            design = json.loads(Path(args.design).read_text())
            rtl = [Path(name).resolve() for name in design["files"]]
            if args.patch:
                # The copy keeps each file under its folder's name (rtl/),
                # which the patch names.
                copy = work / "patched"
                shutil.rmtree(copy, ignore_errors=True)
                copied = [copy / path.parent.name / path.name for path in rtl]
                for path, target in zip(rtl, copied):
                    target.parent.mkdir(parents=True, exist_ok=True)
                    shutil.copy(path, target)
                applied = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(args.patch).resolve())],
                                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                if applied.returncode:
                    raise ValueError("the patch does not apply: " + applied.stdout.strip())
                rtl = copied
            # kit cells that the RTL instantiates, the clock gate aside, which has its own model
            masters = set()
            for path in rtl:
                masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\w+\s*\(", path.read_text(), re.M))
            masters -= {name[:-3] for name in MODEL_FILES}
            missing = write_cell_models(args.platform, masters, work / "cells.v")
            if missing:
                raise ValueError("no model for %s" % ", ".join(missing))
            sources = [work / "cells.v", *rtl, *models]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL read: %s" % error)
        return 2

    failed = 0
    for test in args.tests.split(","):
        files = work / ("files_%s.f" % test)
        files.write_text("\n".join(str(path) for path in [*sources, Path(args.testbench).resolve()])
                         + "\n+test=%s\n" % test)
        command = args.simulator.format(files=files, top="lira_reset_x_tb")
        started = time.time()
        try:
            run = subprocess.run(shlex.split(command), cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=args.timeout)
            output, reason = run.stdout, "exit %d" % run.returncode if run.returncode else ""
        except subprocess.TimeoutExpired:
            output, reason = "", "no end after %d s" % args.timeout
        except OSError as error:
            output, reason = str(error), "did not run"
        (work / ("%s.log" % test)).write_text(output)
        seconds = time.time() - started

        for line in output.splitlines():
            if re.match(r"RESET_X \w+ known from", line):
                print(line)
        errors = [line for line in output.splitlines() if "RESET_X" in line and re.search(r"\bis [xz]", line)]
        if not reason and not re.search(r"^RESET_X PASS %s\b" % test, output, re.M):
            reason = "no pass line"
        if not reason:
            print("PASS %s: %.1f s" % (test, seconds))
        else:
            failed += 1
            print("FAIL %s: %s, %.1f s, see %s" % (test, reason, seconds, work / ("%s.log" % test)))
            for line in errors[:10] or output.splitlines()[-10:]:
                print("  " + line.strip())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
