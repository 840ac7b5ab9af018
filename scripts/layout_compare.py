#!/usr/bin/env python3
"""Tabulate sign-off figures of several runs side by side, as reStructuredText."""
import argparse
import json
import sys
from pathlib import Path

ROWS = [
    ("die area, bounding box (um2)", "die_area_um2", "{:,.0f}"),
    ("die width x height (um)", ("die_width_um", "die_height_um"), "{:,.2f} x {:,.2f}"),
    ("placed cells, fill excluded", "placed_cells", "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", "{:,.0f}"),
    ("wire length (um)", "wire_length_um", "{:,.0f}"),
    ("  on Metal2 (um)", "wire_length_Metal2_um", "{:,.0f}"),
    ("  on Metal3 (um)", "wire_length_Metal3_um", "{:,.0f}"),
    ("  on Metal4 (um)", "wire_length_Metal4_um", "{:,.0f}"),
    ("  on Metal5 (um)", "wire_length_Metal5_um", "{:,.0f}"),
    ("vias", "vias", "{:,.0f}"),
    ("router violations", "router_violations", "{:,.0f}"),
    ("period (ns)", "period_clk_ns", "{:.3f}"),
    ("setup WNS, slow, func (ns)", "setup_slack_func_slow_1p08V_125C_ns", "{:+.3f}"),
    ("hold WNS, fast, func (ns)", "hold_slack_func_fast_1p32V_m40C_ns", "{:+.4f}"),
    ("hold WNS, fast, shift (ns)", "hold_slack_shift_fast_1p32V_m40C_ns", "{:+.4f}"),
    ("setup WNS, slow, shift (ns)", "setup_slack_shift_slow_1p08V_125C_ns", "{:+.3f}"),
    ("clk mean arrival, slow (ns)", "clock_arrival_clk_func_slow_1p08V_125C_ns", "{:.3f}"),
    ("power (mW)", "power_mw", "{:.2f}"),
    ("  macros (mW)", "macro_power_mw", "{:.2f}"),
    ("  clock (mW)", "clock_power_mw", "{:.2f}"),
    ("  sequential (mW)", "sequential_power_mw", "{:.2f}"),
    ("  combinational (mW)", "combinational_power_mw", "{:.2f}"),
    ("energy per cycle (pJ)", None, "{:.1f}"),
    ("static IR drop (%)", "ir_drop_pct", "{:.3f}"),
    ("wire capacitance, slow (pF)", "wire_capacitance_slow_1p08V_125C_pf", "{:.1f}"),
]


def figure(figures, key, pattern):
    if key is None:
        return pattern.format(figures["power_mw"] * figures["period_ns"])
    keys = key if isinstance(key, tuple) else (key,)
    missing = [name for name in keys if name not in figures]
    if missing:
        sys.exit(f"layout_compare: the run has no figure {missing[0]}")
    return pattern.format(*(figures[name] for name in keys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=SIGN-OFF-RUN-FOLDER")
    args = parser.parse_args()

    columns = []
    for item in args.runs:
        label, _, folder = item.partition("=")
        report = Path(folder) / "report.json"
        if not label or not report.is_file():
            sys.exit(f"layout_compare: {item} names no sign-off run with a report.json")
        data = json.loads(report.read_text())
        columns.append((label, data["name"], data["verdict"], data["figures"]))

    cells = [["figure"] + [label for label, _, _, _ in columns]]
    cells.append(["sign-off level"] + [name for _, name, _, _ in columns])
    cells.append(["verdict"] + [verdict for _, _, verdict, _ in columns])
    for title, key, pattern in ROWS:
        cells.append([title] + [figure(figures, key, pattern) for _, _, _, figures in columns])
    widths = [max(len(row[index]) for row in cells) for index in range(len(cells[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(cells[0], widths)))
    print(rule)
    for row in cells[1:]:
        row = [("- " + text[2:]) if text.startswith("  ") else text for text in row]
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
