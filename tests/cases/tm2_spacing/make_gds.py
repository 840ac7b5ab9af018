#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)

# rectangles in um (x1, y1, x2, y2)
CASES = {
    "close": [
        (0.0, 0.0, 10.0, 100.0),
        (13.0, 0.0, 23.0, 100.0),
    ],
    "clean": [
        # wide straps 6 um apart over 100 um
        (0.0, 0.0, 10.0, 100.0),
        (16.0, 0.0, 26.0, 100.0),
        # wide straps exactly 5 um apart
        (40.0, 0.0, 50.0, 100.0),
        (55.0, 0.0, 65.0, 100.0),
        # narrow lines 3 um apart over 100 um
        (80.0, 0.0, 84.0, 100.0),
        (87.0, 0.0, 91.0, 100.0),
        # wide straps 3 um apart, side by side over 40 um only
        (110.0, 0.0, 120.0, 100.0),
        (123.0, 60.0, 133.0, 160.0),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Write a small TopMetal2 layout for the TM2.bR check.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(f"tm2_{arguments.case}")
    index = layout.layer(*TOPMETAL2)
    for box in CASES[arguments.case]:
        cell.shapes(index).insert(db.DBox(*box))
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.output))


if __name__ == "__main__":
    main()
