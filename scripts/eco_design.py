#!/usr/bin/env python3
"""design.json of a patched copy: RTL and bench from the copy, new case folders and plusargs added."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--cases", default="", help="case folders under tests/cases that the bench patch adds")
    parser.add_argument("--extend", nargs=2, metavar=("RUN", "PLUSARGS"), default=("", ""),
                        help="plusargs that the bench patch needs added to a run of design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = Path(args.copy)

    # RTL: the listed files from the copy, then any file that the patch adds
    files = []
    for name in design["files"]:
        if (copy / name).exists():
            files.append(str(copy / name))
    for path in sorted((copy / "rtl").glob("*.sv")):
        if str(path) not in files:
            files.append(str(path))
    design["files"] = files

    bench = design["bench"]
    bench["files"] = [str(copy / name) for name in bench["files"]]
    for name in args.cases.split():
        folder = copy / "tests" / "cases" / name
        if not folder.is_dir():
            raise SystemExit("eco design: the bench patch adds no folder %s" % folder)
        bench["data"].append(str(folder))

    run, plusargs = (" ".join(text.split()) for text in args.extend)
    if run or plusargs:
        runs = [" ".join(entry.split()) for entry in bench["plusargs"]]
        if run not in runs:
            raise SystemExit("eco design: the bench has no run '%s'" % run)
        if not plusargs:
            raise SystemExit("eco design: no plusargs given for the run %s" % run)
        bench["plusargs"][runs.index(run)] = run + " " + plusargs

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
