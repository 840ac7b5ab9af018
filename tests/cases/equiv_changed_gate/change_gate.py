#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# cells of one footprint and pin names, with another function
SWAPS = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1"}


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one two-input gate changed.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--instance", help="gate to change; default: the first NAND2 in the file")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    pattern = re.compile(r"^(\s*)(sg13g2_nand2_1|sg13g2_nor2_1)(\s+)(\S+)(\s*\()", re.M)
    for match in pattern.finditer(text):
        if arguments.instance is None and match[2] == "sg13g2_nand2_1" or match[4] == arguments.instance:
            break
    else:
        sys.exit(f"no gate to change in {arguments.netlist}")
    changed = text[:match.start(2)] + SWAPS[match[2]] + text[match.end(2):]
    arguments.output.write_text(changed)
    print(f"changed {match[4]} from {match[2]} to {SWAPS[match[2]]}")


if __name__ == "__main__":
    main()
