#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
METAL_PURPOSES = ("drawing", "filler")


def fail_input(item, message):
    print(f"FAIL {item:<12} {message}")
    sys.exit(2)


def topmetal2_layers(properties):
    layers = {}
    text = properties.read_text()
    for name, layer, datatype in re.findall(
            r"<name>TopMetal2\.(\w+)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", text):
        layers[name] = (int(layer), int(datatype))
    if "drawing" not in layers:
        fail_input("layers", f"no TopMetal2.drawing in {properties}")
    return layers


def main():
    parser = argparse.ArgumentParser(
        description="TopMetal2 spacing beside wide lines with a long parallel run (TM2.bR).")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", help="top cell; default: the layout's only top cell")
    parser.add_argument("--properties", type=Path,
                        help="KLayout layer properties of the kit; default: from PDK_ROOT")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        fail_input("klayout", f"the klayout module can't be loaded ({error})")

    properties = arguments.properties
    if properties is None:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            fail_input("layers", "PDK_ROOT is not set")
        properties = Path(pdk_root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
    if not properties.is_file():
        fail_input("layers", f"{properties} not found")
    layers = topmetal2_layers(properties)
    metal = [layers[purpose] for purpose in METAL_PURPOSES if purpose in layers]
    print("PASS layers       TopMetal2 metal on "
          + ", ".join(f"{layer}/{datatype}" for layer, datatype in metal))

    if not arguments.gds.is_file():
        fail_input("gds", f"{arguments.gds} not found")
    layout = db.Layout()
    try:
        layout.read(str(arguments.gds))
    except RuntimeError as error:
        fail_input("gds", f"{arguments.gds} can't be read ({error})")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail_input("gds", f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail_input("gds", f"{len(tops)} top cells in {arguments.gds}; name one with --top")
        top = tops[0]
    print(f"PASS gds          {arguments.gds} read, top cell {top.name}, dbu {layout.dbu} um")

    # every TopMetal2 purpose counts for the shape count, drawn and fill metal for the rule
    shapes = 0
    lines = db.Region()
    for purpose, (layer, datatype) in sorted(layers.items()):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        shapes += region.count()
        if purpose in METAL_PURPOSES:
            lines += region
    lines.merge()
    print(f"shapes            {shapes} TopMetal2 shapes in {top.name}, {lines.area() * layout.dbu ** 2:.1f} um2 of metal")

    # the parts of each line at least WIDE_UM wide survive an opening by half that width
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = lines.sized(-half).sized(half)
    space = int(round(SPACE_UM / layout.dbu))
    run = int(round(RUN_UM / layout.dbu)) + 1
    # unshielded, because each wide part lies on its own line's edges, which would shield it
    violations = lines.separation_check(wide, space, False, db.Region.Projection, None, run, None, False)
    count = violations.count()
    if count == 0:
        print(f"PASS TM2.bR       no TopMetal2 line within {SPACE_UM} um of a line {WIDE_UM} um wide "
              f"over more than {RUN_UM} um ({wide.count()} wide shapes)")
        return 0
    first = min(violations.each(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom))
    box = first.bbox()
    print(f"FAIL TM2.bR       {count} place{'s' if count != 1 else ''} under {SPACE_UM} um beside a wide line over more than {RUN_UM} um, "
          f"first at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um, "
          f"{first.distance() * layout.dbu:.3f} um apart")
    return 1


if __name__ == "__main__":
    sys.exit(main())
