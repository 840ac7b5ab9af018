#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from access_power import CLOCK_PIN, liberty_of_run

RUN_FILES = ["report.json", "activity", "power/instances.tsv", "power/power.tcl"]
COUNT_FILES = ["access_counts.csv", "access_window.csv"]


def link(target, name):
    name.parent.mkdir(parents=True, exist_ok=True)
    name.symlink_to(target.resolve())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--counts", required=True, type=Path)
    parser.add_argument("--breakdown", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()
    needed = [options.run / name for name in RUN_FILES] + [options.counts / name for name in COUNT_FILES]
    for path in needed + [options.breakdown]:
        if not path.exists():
            sys.exit(f"make_case: no file {path}")

    # count: the first row of frame 3 with writes is taken out
    case = options.out / "count"
    for name in RUN_FILES:
        link(options.run / name, case / "run" / name)
    link(options.counts / "access_window.csv", case / "counts" / "access_window.csv")
    link(options.breakdown, case / "breakdown.csv")
    lines = (options.counts / "access_counts.csv").read_text().splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if not line.startswith("#"))
    header = lines[first].rstrip("\n").split(",")
    for index in range(first + 1, len(lines)):
        row = dict(zip(header, lines[index].rstrip("\n").split(",")))
        if row["frame"] == "3" and row["writes"] != "0":
            break
    else:
        sys.exit("make_case: access_counts.csv has no row of frame 3 with writes")
    (case / "counts" / "access_counts.csv").write_text("".join(lines[:index] + lines[index + 1:]))
    (case / "removed").write_text(f"frame 3 macro {row['macro']}")
    print(f"count: the row of frame 3 macro {row['macro']} removed from access_counts.csv")

    # group: every row of the registers group is taken out
    case = options.out / "group"
    for name in RUN_FILES:
        link(options.run / name, case / "run" / name)
    for name in COUNT_FILES:
        link(options.counts / name, case / "counts" / name)
    lines = options.breakdown.read_text().splitlines(keepends=True)
    kept = [line for line in lines if line.split(",")[1:2] != ["registers"]]
    (case / "breakdown.csv").write_text("".join(kept))
    print(f"group: {len(lines) - len(kept)} rows of the registers group removed from breakdown.csv")

    # energy: the clock pin's read entry is taken out of a copy of the macro's Liberty, and power.tcl names the copy
    case = options.out / "energy"
    for name in RUN_FILES[:-1]:
        link(options.run / name, case / "run" / name)
    for name in COUNT_FILES:
        link(options.counts / name, case / "counts" / name)
    link(options.breakdown, case / "breakdown.csv")
    liberty = liberty_of_run(options.run)
    text = liberty.read_text()
    clock = re.search(rf"\bpin\s*\(\s*{CLOCK_PIN}\s*\)", text)
    reads = [match for match in re.finditer(r'when\s*:\s*"A_MEN\s*&\s*!A_WEN\s*&\s*A_REN"', text)
             if clock and match.start() > clock.start()]
    if not reads:
        sys.exit(f"make_case: {liberty} has no read entry on pin {CLOCK_PIN}")
    start = text.rindex("internal_power", 0, reads[0].start())
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    broken = (case / "run" / "power" / liberty.name).resolve()
    broken.write_text(text[:start] + text[end + 1:])
    script = (options.run / "power" / "power.tcl").read_text()
    if f'"{liberty}"' not in script:
        sys.exit(f"make_case: power.tcl does not name {liberty} in quotes")
    (case / "run" / "power" / "power.tcl").write_text(script.replace(f'"{liberty}"', f'"{broken}"'))
    print(f"energy: the read entry of pin {CLOCK_PIN} removed from a copy of {liberty}")


if __name__ == "__main__":
    main()
