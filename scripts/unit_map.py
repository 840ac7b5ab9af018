#!/usr/bin/env python3
"""Draw a placed DEF's cells as dots coloured by the unit that they belong to."""
import argparse
import re
import struct
import sys
import zlib

import numpy

UNITS = [
    ("pair", r"^u_pair\d", (255, 220, 0)),
    ("lanes", r"^gen_lane", (230, 40, 40)),
    ("window shifter", r"^u_window_shifter", (255, 120, 0)),
    ("warp address", r"^u_warp_address", (160, 60, 220)),
    ("mask input", r"^u_mask_input", (0, 170, 255)),
    ("vector buffer", r"^u_vector_buffer", (0, 90, 255)),
    ("writeback packer", r"^u_writeback_packer", (0, 200, 120)),
    ("readout", r"^u_map_readout", (255, 0, 200)),
    ("buffer control", r"^u_buffer_control", (150, 150, 60)),
    ("APB and crossings", r"^u_(apb_registers|config_transfer|status_transfer)", (120, 255, 255)),
    ("event counters", r"^u_event_counters", (180, 120, 80)),
    ("spares", r"^spare_", (255, 255, 255)),
]
OTHER = (70, 70, 70)
MACRO = (45, 45, 70)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=0.25, help="pixels per um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    width = max(die[0::2]) / units
    height = max(die[1::2]) / units
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    placed = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end], re.M)
    if not placed:
        sys.exit("unit_map: no placed component")

    pixels_x = int(width * args.scale) + 1
    pixels_y = int(height * args.scale) + 1
    image = numpy.zeros((pixels_y, pixels_x, 3), dtype=numpy.uint8)
    outline = numpy.array(die, dtype=float).reshape(-1, 2) / units
    for (x0, y0), (x1, y1) in zip(outline, numpy.roll(outline, -1, axis=0)):
        for step in numpy.linspace(0, 1, 4000):
            px = int((x0 + (x1 - x0) * step) * args.scale)
            py = pixels_y - 1 - int((y0 + (y1 - y0) * step) * args.scale)
            image[min(py, pixels_y - 1), min(px, pixels_x - 1)] = (200, 200, 200)
    counts = {}
    for name, master, x, y, _ in placed:
        name = name.replace("\\", "")
        x = int(x) / units
        y = int(y) / units
        if master.startswith("RM_IHPSG13"):
            x1 = int((x + 784.48) * args.scale)
            y1 = int((y + 336.46) * args.scale)
            image[pixels_y - y1:pixels_y - int(y * args.scale), int(x * args.scale):x1] = MACRO
            continue
        if "fill" in master or "tap" in master:
            continue
        colour = OTHER
        label = "other"
        for unit, pattern, shade in UNITS:
            if re.match(pattern, name):
                colour, label = shade, unit
                break
        counts[label] = counts.get(label, 0) + 1
        image[pixels_y - 1 - int(y * args.scale), int(x * args.scale)] = colour
    write_png(args.png, image)
    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{label:20s} {count:7d}")


if __name__ == "__main__":
    main()
