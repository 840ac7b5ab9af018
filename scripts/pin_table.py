#!/usr/bin/env python3
"""Write the block's signal pins, as drawn in an abstract, as place_pin commands."""
import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", re.S | re.M)
SHAPE = re.compile(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="where the abstract comes from, for the first line")
    args = parser.parse_args()

    text = open(args.lef).read()
    lines = []
    for name, body in PIN.findall(text):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        shapes = SHAPE.findall(body)
        if len(shapes) != 1:
            sys.exit(f"pin_table: pin {name} has {len(shapes)} shapes, one expected")
        layer, x1, y1, x2, y2 = shapes[0]
        x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{(x1 + x2) / 2:.3f} {(y1 + y2) / 2:.3f}}}"
                     f" -pin_size {{{x2 - x1:.3f} {y2 - y1:.3f}}}")
    if not lines:
        sys.exit("pin_table: no signal pin found")
    with open(args.output, "w") as output:
        output.write(f"# written by scripts/pin_table.py from {args.source}\n")
        output.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(lines)} pins")


if __name__ == "__main__":
    main()
