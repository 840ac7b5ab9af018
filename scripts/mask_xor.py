#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL klayout        the klayout module can't be loaded ({error})")
    sys.exit(2)

ROUTING = {
    "Metal1": "metal", "Metal2": "metal", "Metal3": "metal", "Metal4": "metal", "Metal5": "metal",
    "TopMetal1": "metal", "TopMetal2": "metal",
    "Via1": "via", "Via2": "via", "Via3": "via", "Via4": "via", "TopVia1": "via", "TopVia2": "via",
}

# wells, buried layers, active, gate, contact, implants and their blocks, gate
# oxide, silicide block and the bipolar module
FRONT_END = {
    "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut",
    "Activ", "GatPoly", "Cont", "ThickGateOx", "SalBlock",
    "nSD", "pSD", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV",
    "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "DeepCo",
}

# recognition, boundary and text layers, which reach no mask
MARKERS = {
    "Substrate", "DigiBnd", "DigiSub", "RES", "SRAM", "TRANS", "IND", "PolyRes", "Recog",
    "EdgeSeal", "HeatTrans", "HeatRes", "NoDRC", "NoRCX", "NoMetFiller", "TEXT",
    "RadHard", "MemCap", "Varicap", "prBoundary",
    "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4",
}

FAILING_CLASSES = {
    "front-end": "front-end mask changed",
    "other mask": "mask outside the metal stack changed",
    "unnamed": "layer that the kit's table does not name changed",
}

# Set before the workers fork, which then share both layouts.
SOURCES = {}
STORE = None


def fail_input(item, message):
    print(f"FAIL {item:<14} {message}")
    sys.exit(2)


def layer_class(name):
    if name is None:
        return "unnamed"
    base = name.split(".")[0]
    if base in ROUTING:
        return ROUTING[base]
    if base in FRONT_END:
        return "front-end"
    if base in MARKERS:
        return "marker"
    # any other layer of the kit is taken for a mask outside the metal stack
    return "other mask"


def read_layer_table(properties):
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail_input("layers", f"{properties} can't be read ({error})")
    table = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name is None and source is None:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source or "")
        if name is None or match is None:
            fail_input("layers", f"entry {name!r} with source {source!r} in {properties} not understood")
        table.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not table:
        fail_input("layers", f"no layers in {properties}")
    return table


def read_gds(path, top_name):
    if not path.is_file():
        fail_input("gds", f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail_input("gds", f"{path} can't be read ({error})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail_input("gds", f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail_input("gds", f"{len(tops)} top cells in {path}, name one with --top")
        top = tops[0]
    return layout, top


def has_texts(layout, index):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def compare_layer(key):
    global STORE
    if STORE is None:
        STORE = db.DeepShapeStore()

    regions = []
    text_marks = []
    for side in ("old", "new"):
        layout, top = SOURCES[side]
        index = layout.find_layer(*key)
        regions.append(db.Region(top.begin_shapes_rec(index), STORE))
        if has_texts(layout, index):
            text_marks.append(db.Texts(top.begin_shapes_rec(index), STORE).polygons(1, 1))
        else:
            text_marks.append(db.Region())

    # merged semantics: shapes cut differently over the same area give no difference
    difference = (regions[0] ^ regions[1]).merged()
    area = difference.area()
    shapes = difference.count()
    box = difference.bbox()

    # Texts become 2x2 dbu boxes that carry their string, so a renamed label
    # counts as one lost and one new label.
    same = db.PropertyConstraint.SamePropertiesConstraint
    old_marks, new_marks = text_marks
    lost = old_marks.not_(new_marks, same)
    gained = new_marks.not_(old_marks, same)
    texts = lost.count() + gained.count()
    if box.empty():
        box = (lost + gained).bbox()

    return {
        "key": key,
        "area": area,
        "shapes": shapes,
        "texts": texts,
        "box": None if box.empty() else (box.left, box.bottom, box.right, box.top),
    }


def hold_is_known(item, table_names):
    return item in table_names or re.fullmatch(r"\d+(/\d+)?", item) is not None


def hold_matches(item, key, name):
    if re.fullmatch(r"\d+", item):
        return key[0] == int(item)
    if re.fullmatch(r"\d+/\d+", item):
        return f"{key[0]}/{key[1]}" == item
    return name is not None and (name == item or name.split(".")[0] == item)


def write_table(path, rows, arguments, tops):
    headers = ["layer", "GDS", "class", "area (um2)", "shapes", "texts", "result"]
    cells = [[row["name"] or "unnamed", f"{row['key'][0]}/{row['key'][1]}", row["class"],
              f"{row['area_um2']:.3f}", str(row["shapes"]), str(row["texts"]), row["result"]] for row in rows]
    widths = [max(len(headers[column]), *(len(line[column]) for line in cells)) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(values):
        return " ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    changed = sum(1 for row in rows if row["result"] != "same")
    failed = [row for row in rows if row["result"] == "FAIL"]
    text = [
        f".. generated by scripts/mask_xor.py from {arguments.old} and {arguments.new}",
        "",
        "Mask comparison",
        "===============",
        "",
        f"Top cells {tops[0]} (old) and {tops[1]} (new), flattened and compared layer by layer. "
        "Area and shapes are those of the merged XOR. Texts counts the labels that only one file holds, "
        "so a moved or renamed label counts twice.",
        "",
        f"{changed} of {len(rows)} layers differ, {len(failed)} of them must not"
        + (f" (held: {arguments.hold})." if arguments.hold else "."),
        "",
        rule,
        line(headers),
        rule,
        *(line(values) for values in cells),
        rule,
        "",
    ]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text))


def write_csv(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["layer", "gds_layer", "gds_datatype", "class", "area_um2", "shapes", "texts", "result"])
        for row in rows:
            writer.writerow([row["name"] or "unnamed", row["key"][0], row["key"][1], row["class"],
                             f"{row['area_um2']:.6f}", row["shapes"], row["texts"], row["result"]])


def main():
    parser = argparse.ArgumentParser(
        description="Per-layer XOR of two GDS files of the block, failing where a mask outside the metal stack changed.")
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--table", type=Path, required=True, help="table to write (reStructuredText)")
    parser.add_argument("--csv", type=Path, help="the same table as CSV")
    parser.add_argument("--hold", default="",
                        help="comma-separated layers that must not change: a name (Metal4), a name and "
                             "purpose (Metal4.pin), a GDS layer (50) or layer/datatype (50/2)")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one layer each at a time")
    parser.add_argument("--top", help="top cell in both files; default: each file's only top cell")
    parser.add_argument("--properties", type=Path,
                        help="KLayout layer properties of the kit; default: sg13g2.lyp under PDK_ROOT")
    arguments = parser.parse_args()
    started = time.monotonic()

    if arguments.threads < 1:
        fail_input("threads", f"--threads {arguments.threads} is not a count of workers")

    properties = arguments.properties
    if properties is None:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            fail_input("layers", "PDK_ROOT is not set")
        properties = Path(pdk_root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
    if not properties.is_file():
        fail_input("layers", f"{properties} not found")
    table = read_layer_table(properties)
    table_names = set(table.values()) | {name.split(".")[0] for name in table.values()}

    hold = [item.strip() for item in arguments.hold.split(",") if item.strip()]
    for item in hold:
        if not hold_is_known(item, table_names):
            fail_input("hold", f"{item} is neither a layer of {properties.name} nor a GDS number")

    old_layout, old_top = read_gds(arguments.old, arguments.top)
    new_layout, new_top = read_gds(arguments.new, arguments.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail_input("gds", f"database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    dbu = old_layout.dbu

    # every layer of either file, created empty where the other lacks it
    keys = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        fail_input("gds", "neither file holds a layer")
    for layout in (old_layout, new_layout):
        for key in keys:
            if layout.find_layer(*key) is None:
                layout.layer(db.LayerInfo(*key))
    SOURCES["old"] = (old_layout, old_top)
    SOURCES["new"] = (new_layout, new_top)
    print(f"PASS gds            {len(keys)} layers, top cells {old_top.name} and {new_top.name}, "
          f"dbu {dbu} um, read in {time.monotonic() - started:.0f} s")

    # Metal layers start first, because their XOR meets every via and cell
    # instance and takes far longer than any other layer's.
    def weight(key):
        local = sum(cell.shapes(old_layout.find_layer(*key)).size() for cell in old_layout.each_cell())
        return (layer_class(table.get(key)) == "metal", local)
    jobs = sorted(keys, key=weight, reverse=True)

    results = {}
    try:
        if arguments.threads == 1:
            for key in jobs:
                results[key] = compare_layer(key)
        else:
            context = multiprocessing.get_context("fork")
            with concurrent.futures.ProcessPoolExecutor(arguments.threads, mp_context=context) as pool:
                for result in pool.map(compare_layer, jobs):
                    results[result["key"]] = result
    except Exception as error:
        fail_input("xor", f"the comparison stopped ({type(error).__name__}: {error})")
    if set(results) != keys:
        fail_input("xor", f"{len(keys) - len(results)} layers were not compared")

    rows = []
    for key in sorted(keys):
        result = results[key]
        name = table.get(key)
        kind = layer_class(name)
        held = any(hold_matches(item, key, name) for item in hold)
        changed = result["shapes"] > 0 or result["texts"] > 0
        if not changed:
            verdict = "same"
        elif kind in FAILING_CLASSES or held:
            verdict = "FAIL"
        else:
            verdict = "changed"
        rows.append({"key": key, "name": name, "class": kind, "held": held,
                     "area_um2": result["area"] * dbu * dbu, "shapes": result["shapes"],
                     "texts": result["texts"], "box": result["box"], "result": verdict})

    write_table(arguments.table, rows, arguments, (old_top.name, new_top.name))
    if arguments.csv:
        write_csv(arguments.csv, rows)

    for row in rows:
        if row["result"] == "same":
            continue
        label = f"{row['name'] or 'unnamed'} {row['key'][0]}/{row['key'][1]}"
        amount = f"{row['area_um2']:.3f} um2, {row['shapes']} shapes, {row['texts']} texts"
        if row["box"]:
            left, bottom, right, top = (value * dbu for value in row["box"])
            amount += f", within ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um"
        if row["result"] == "FAIL":
            reason = FAILING_CLASSES.get(row["class"], "held layer changed")
            print(f"FAIL {label:<26} {reason}: {amount}")
        else:
            print(f"changed {label:<23} {row['class']}: {amount}")

    changed = [row for row in rows if row["result"] != "same"]
    failed = [row for row in rows if row["result"] == "FAIL"]
    elapsed = time.monotonic() - started
    if failed:
        print(f"FAIL mask_xor       {len(rows)} layers compared, {len(changed)} changed, "
              f"{len(failed)} of them must be unchanged ({elapsed:.0f} s)")
        return 1
    print(f"PASS mask_xor       {len(rows)} layers compared, {len(changed)} changed, "
          f"none that must be unchanged ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
