#!/usr/bin/env python3
"""Fail on a cell output that drives nothing, other than a spare's or a listed one."""
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^PASS .* (\d+) outputs that drive nothing(?: \(([^)]*)\))?")
SPARE = re.compile(r"^spare_\d+_\w+/\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", type=Path, help="logs of the hand-off netlist check")
    parser.add_argument("--known", default="", help="outputs known to drive nothing, by instance, space separated")
    args = parser.parse_args()
    known = set(args.known.split())

    found = None
    for log in args.logs:
        if not log.is_file():
            sys.exit(f"FAIL unloaded      {log} can't be read")
        lines = [LINE.match(line) for line in log.read_text().splitlines()]
        lines = [match for match in lines if match]
        if len(lines) != 1:
            sys.exit(f"FAIL unloaded      {log} has {len(lines)} lines with the outputs that drive nothing, one expected")
        count, names = int(lines[0].group(1)), (lines[0].group(2) or "").split()
        if count != len(names):
            sys.exit(f"FAIL unloaded      {log} counts {count} outputs and names {len(names)}")
        if found is not None and set(names) != found:
            sys.exit(f"FAIL unloaded      {log} names other outputs than the first log")
        found = set(names)

    spares = {name for name in found if SPARE.match(name)}
    listed = {name for name in found - spares if name.split("/")[0] in known}
    left = sorted(found - spares - listed)
    if left:
        print(f"FAIL unloaded      {len(left)} outputs drive nothing and are neither a spare's nor listed: {' '.join(left[:10])}")
        sys.exit(1)
    print(f"PASS unloaded      {len(found)} outputs drive nothing: {len(spares)} of spare cells, {len(listed)} listed"
          f"{' (' + ' '.join(sorted(listed)) + ')' if listed else ''}")


if __name__ == "__main__":
    main()
