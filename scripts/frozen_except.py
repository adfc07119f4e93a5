#!/usr/bin/env python3
"""Writes the [frozen] except list of an ECO level from its logic step, or checks a configuration against it."""

import argparse
import re
import sys
from pathlib import Path


def names(cones, swept):
    registers = [line.split()[1] for line in Path(cones).read_text().splitlines() if line.startswith("register ")]
    gates = [line.split()[0] for line in Path(swept).read_text().splitlines() if line.strip()]
    if not registers:
        raise SystemExit("frozen except: %s lists no new register" % cones)
    return sorted(gates), sorted(registers)


def block(gates, registers):
    lines = ["# swept gates (removed) and new flops (added clock-tree sinks), written by",
             "# scripts/frozen_except.py from the ECO's logic step",
             "except = ["]
    lines += ['    "%s",' % name for name in gates + registers]
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True)
    parser.add_argument("--swept", required=True)
    parser.add_argument("--check", help="configuration whose [frozen] except list must match")
    args = parser.parse_args()

    gates, registers = names(args.cones, args.swept)
    if not args.check:
        sys.stdout.write(block(gates, registers))
        return 0
    text = Path(args.check).read_text()
    found = re.search(r"^except = \[\n(.*?)^\]", text, re.S | re.M)
    if not found:
        print("FAIL frozen except: %s has no except list" % args.check)
        return 1
    listed = re.findall(r'^\s*"([^"]+)",?\s*$', found.group(1), re.M)
    expected = gates + registers
    if listed != expected:
        missing = sorted(set(expected) - set(listed))
        extra = sorted(set(listed) - set(expected))
        print("FAIL frozen except: %s lists %d names, the logic step %d; missing %s; not swept or added %s"
              % (args.check, len(listed), len(expected), missing[:3], extra[:3]))
        return 1
    print("PASS frozen except: %d swept gates and %d new flops, as the logic step wrote them" % (len(gates), len(registers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
