#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

ACTIV = (1, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)
METAL4 = (50, 0)


def moved_cell(layout, top, shift_um):
    # the lowest, then leftmost, logic cell of the top cell
    activ = layout.find_layer(*ACTIV)
    candidates = [instance for instance in top.each_inst()
                  if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_fill")
                  and not instance.cell.bbox(activ).empty()]
    if not candidates:
        sys.exit("make_gds: no logic cell with Activ in the top cell")
    instance = min(candidates, key=lambda each: (each.trans.disp.y, each.trans.disp.x))
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(shift_um, 0.0))
    print(f"moved {instance.cell.name} at ({before.x:.3f}, {before.y:.3f}) um by {shift_um} um in x")


def metal_edit(layout, top):
    metal2 = layout.find_layer(*METAL2)
    metal3 = layout.find_layer(*METAL3)
    metal4 = layout.find_layer(*METAL4)

    # in the die's margin outside the core, where no metal lies
    box = db.DBox(10.0, 10.0, 11.0, 12.0)
    top.shapes(metal2).insert(box)
    print(f"added Metal2 {box} um")

    removed = min(top.shapes(metal3).each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
    print(f"removed Metal3 {removed.dbbox()} um")
    top.shapes(metal3).erase(removed)

    # a Metal4 wire cut in two halves that overlap: same area, so no change
    paths = [shape for shape in top.shapes(metal4).each() if shape.is_path() and shape.path.num_points() == 2]
    if not paths:
        sys.exit("make_gds: no two-point Metal4 path in the top cell")
    shape = min(paths, key=lambda each: (each.bbox().bottom, each.bbox().left))
    path = shape.path
    start, end = list(path.each_point())
    middle = db.Point((start.x + end.x) // 2, (start.y + end.y) // 2)
    for points in ((start, middle), (middle, end)):
        top.shapes(metal4).insert(db.Path(list(points), path.width, path.bgn_ext, path.end_ext, path.round))
    top.shapes(metal4).erase(shape)
    print(f"split Metal4 path {path} at {middle}")


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of a block's GDS for the mask comparison.")
    parser.add_argument("case", choices=("copy", "moved", "metal"))
    parser.add_argument("input", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--shift", type=float, default=4.8, help="move of the standard cell in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(str(arguments.input))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"make_gds: {len(tops)} top cells in {arguments.input}")
    top = tops[0]

    if arguments.case == "moved":
        moved_cell(layout, top, arguments.shift)
    elif arguments.case == "metal":
        metal_edit(layout, top)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.output))


if __name__ == "__main__":
    main()
