#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, read from its timing reports."""
import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup": ("slow_1p08V_125C", "setup.rpt"), "hold": ("fast_1p32V_m40C", "hold.rpt")}


def read_paths(report):
    paths = []
    start = end = group = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].split()[0]
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].split()[0]
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if None in (start, end, group):
                    sys.exit(f"worst_paths: {report}: a slack line without its start, end or group")
                paths.append((float(match.group(1)), group, start, end))
                start = end = group = None
    if not paths:
        sys.exit(f"worst_paths: {report}: no path found")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="a sign-off out folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    for check, (corner, name) in CHECKS.items():
        report = args.run / "timing" / args.mode / corner / name
        if not report.is_file():
            sys.exit(f"worst_paths: {report} is missing")
        paths = sorted(path for path in read_paths(report) if path[1] != "asynchronous")
        if not paths:
            sys.exit(f"worst_paths: {report}: no clocked path")
        for slack, group, start, end in paths[:args.count]:
            print(f"{check}\t{corner}\t{slack:.4f}\t{group}\t{start}\t{end}")


if __name__ == "__main__":
    main()
