#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main(run, out):
    instances = run / "power" / "instances.tsv"
    report = run / "report.json"
    lines = instances.read_text().splitlines(keepends=True)

    # short: the standard cell that draws the most loses its line
    candidates = [(float(line.split("\t")[5]), number) for number, line in enumerate(lines[1:], 1)
                  if not line.split("\t")[1].startswith("RM_")]
    _, number = max(candidates)
    removed = lines[number].split("\t")[0]
    short = out / "short"
    (short / "power").mkdir(parents=True)
    (short / "power" / "instances.tsv").write_text("".join(lines[:number] + lines[number + 1:]))
    (short / "report.json").symlink_to(report.resolve())
    (short / "removed").write_text(removed)
    print(f"short: {removed} removed from instances.tsv")

    # high: the power check's total raised by 0.2%
    high = out / "high"
    (high / "power").mkdir(parents=True)
    (high / "power" / "instances.tsv").symlink_to(instances.resolve())
    content = json.loads(report.read_text())
    old = content["figures"]["power_mw"]
    content["figures"]["power_mw"] = old * 1.002
    (high / "report.json").write_text(json.dumps(content, indent=1))
    print(f"high: power_mw {old:.4f} raised to {old * 1.002:.4f} mW in report.json")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py SIGNOFF_RUN OUT_DIR")
    main(Path(sys.argv[1]), Path(sys.argv[2]))
