#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing run, by path class.

Reads the endpoint list (sta.tsv: the worst path into each endpoint) that
sign-off's timing wrote for one mode and corner, sorts each endpoint into a
class by its start and end points, and prints, for each class, the number of
endpoints, the number that miss, their total miss and the worst slack with
its path, as an RST table. Exits 1 if the file holds no setup endpoint or a
line that it can't read.

    scripts/slack_classes.py build/.../timing/func/slow_1p08V_125C/sta.tsv
"""
import re
import sys

# class name, and a test on (start, end); the first that matches wins
CLASSES = [
    ("SRAM read to capture", lambda s, e: "u_macro/A_DOUT" in s),
    ("scan inputs", lambda s, e: s.startswith("scan_in[")),
    ("into the SRAMs", lambda s, e: "u_macro/" in e),
    ("stream ports", lambda s, e: re.match(r"s_(mask|vec)_", s) or re.match(r"s_(mask|vec)_", e)),
    ("readout ports and buffer", lambda s, e: s.startswith("m_map_") or e.startswith("m_map_")
        or e.startswith("u_map_readout.")),
    ("lane datapath", lambda s, e: e.startswith("gen_lane[")),
    ("window shifter", lambda s, e: e.startswith("u_window_shifter.")),
    ("warp address", lambda s, e: e.startswith("u_warp_address.")),
    ("APB and configuration", lambda s, e: s.startswith("p") and "." not in s
        or e.startswith(("u_apb_registers.", "u_config_transfer.", "u_status_transfer.", "prdata", "pready", "pslverr"))),
    ("other registers", lambda s, e: True),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    raise AssertionError("no class")


def main(path):
    stats = {name: {"count": 0, "miss": 0, "tns": 0.0, "worst": None} for name, _ in CLASSES}
    read = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: a setup line of {len(fields)} fields, not 7")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"{path}:{number}: slack '{fields[4]}' is no number")
            end, start = fields[5], fields[6]
            entry = stats[classify(start, end)]
            entry["count"] += 1
            if slack < 0:
                entry["miss"] += 1
                entry["tns"] += slack
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, start, end)
            read += 1
    if read == 0:
        sys.exit(f"{path}: no setup endpoint")
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 22 10 10 10 10 38")
    print()
    for cell in ("class", "endpoints", "missing", "total miss (ns)", "worst slack (ns)", "worst path"):
        print(f"   {'*' if cell == 'class' else ' '} - {cell}")
    order = sorted((entry["worst"][0], name) for name, entry in stats.items() if entry["count"])
    for _, name in order:
        entry = stats[name]
        slack, start, end = entry["worst"]
        print(f"   * - {name}")
        print(f"     - {entry['count']}")
        print(f"     - {entry['miss']}")
        print(f"     - {entry['tns']:.3f}")
        print(f"     - {slack:+.3f}")
        print(f"     - {start} to {end}")
    total = sum(entry["miss"] for entry in stats.values())
    print()
    print(f"{read} setup endpoints read, {total} missing.")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
