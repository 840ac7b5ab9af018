#!/usr/bin/env python3
"""Picture of what an ECO changed: the XOR of two GDS on the given layers,
inside a window, over the new layout's cell outlines."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = [0xff3030, 0x30c030, 0x3080ff, 0xffc000, 0xc040ff, 0x00c0c0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("picture")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--layers", default="Metal2:10/0,Metal3:30/0,Via1:19/0,Via2:29/0")
    parser.add_argument("--outline", default="189/4", help="layer of the cells' outlines")
    parser.add_argument("--pixels", type=int, default=1600)
    args = parser.parse_args()

    layouts = []
    for path in (args.old, args.new):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    window = db.DBox(*args.window)
    dbu = layouts[1].dbu
    box = window.to_itype(dbu)

    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("eco")
    changed = 0
    layers = []
    for spec in args.layers.split(","):
        name, numbers = spec.split(":")
        number, datatype = (int(part) for part in numbers.split("/"))
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec_touching(index, window))
            regions.append(region & db.Region(box))
        difference = regions[0] ^ regions[1]
        changed += difference.count()
        target = picture.layer(number, datatype, name)
        top.shapes(target).insert(difference)
        layers.append((target, name))
    outline_number, outline_datatype = (int(part) for part in args.outline.split("/"))
    index = layouts[1].find_layer(outline_number, outline_datatype)
    if index is None:
        sys.exit(f"eco_picture: no outline layer {args.outline} in {args.new}")
    outlines = db.Region(layouts[1].top_cell().begin_shapes_rec_touching(index, window)) & db.Region(box)
    outline_layer = picture.layer(outline_number, outline_datatype, "cells")
    top.shapes(outline_layer).insert(outlines)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    node = lay.LayerProperties()
    node.source = f"{outline_number}/{outline_datatype}"
    node.frame_color = 0xb0b0b0
    node.fill_color = 0xf0f0f0
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    for (target, name), color in zip(layers, COLORS):
        info = picture.get_info(target)
        node = lay.LayerProperties()
        node.source = f"{info.layer}/{info.datatype}"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(window)
    height = int(args.pixels * window.height() / window.width())
    view.save_image(args.picture, args.pixels, height)
    print(f"eco_picture: {changed} changed shapes on {len(layers)} layers within {args.window}")
    if changed == 0:
        sys.exit("eco_picture: nothing changed in the window")


if __name__ == "__main__":
    main()
