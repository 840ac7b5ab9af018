#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = [
    ("macros", "Macros"),
    ("clock_network", "Clock network"),
    ("registers", "Registers"),
    ("combinational", "Combinational logic"),
]

UNIT_NAMES = [
    ("u_mask_input", "mask input"),
    ("u_vector_buffer", "vector buffer"),
    ("u_warp_address", "warp address"),
    (r"u_pair(\d+)", "bank pair {0}"),
    ("u_window_shifter", "window shifter"),
    (r"gen_lane\[(\d+)\]", "lane {0}"),
    ("u_writeback_packer", "writeback packer"),
    ("u_buffer_control", "buffer control"),
    ("u_map_readout", "readout"),
    ("u_apb_registers", "APB registers"),
    ("u_config_transfer", "configuration transfer"),
    ("u_status_transfer", "status transfer"),
    ("u_event_counters", "event counters"),
    ("u_reset_core", "core reset synchronizer"),
    ("u_reset_apb", "APB reset synchronizer"),
    ("spares", "spare cells"),
    ("clock_tree", "clock tree, shared"),
    ("top", "top-level glue"),
]

REPORT_FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw"]
TOLERANCE = 0.001


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def unit_order(unit):
    for index, (pattern, name) in enumerate(UNIT_NAMES):
        match = re.fullmatch(pattern, unit)
        if match:
            number = int(match.group(1)) if match.groups() else 0
            return (index, number, unit), name.format(*match.groups())
    return (len(UNIT_NAMES), 0, unit), unit


def read_table(path, columns, numeric):
    if not path.is_file():
        fail(f"no file {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}:1: header {header}, not {columns}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or not fields[0]:
                fail(f"{path}:{number}: {len(fields)} fields where {len(columns)} are expected")
            row = dict(zip(columns, fields))
            for column in numeric:
                if row[column] == "-":
                    row[column] = None
                    continue
                try:
                    row[column] = float(row[column])
                except ValueError:
                    fail(f"{path}:{number}: {column} '{row[column]}' is no number")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = row
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def table(header, rows, align):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        text = [value.ljust(width) if side == "l" else value.rjust(width)
                for value, width, side in zip(row, widths, align)]
        return " ".join(text).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--rst", required=True, type=Path)
    parser.add_argument("--csv", required=True, type=Path)
    parser.add_argument("--period-ns", type=float, help="the core clock's period, for a run that gives none")
    options = parser.parse_args()

    # inputs
    instances = read_table(options.run / "power" / "instances.tsv",
                           ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                           ["internal_w", "switching_w", "leakage_w", "total_w"])
    cells = read_table(options.work / "cells.tsv",
                       ["instance", "cell", "kind", "units", "gate", "base_internal_w", "clock_internal_w"],
                       ["base_internal_w", "clock_internal_w"])
    gates = read_table(options.work / "gates.tsv",
                       ["gate", "unit", "registers", "enable_duty", "clock_rate", "gated_rate"],
                       ["registers", "enable_duty", "clock_rate", "gated_rate"])
    report_path = options.run / "report.json"
    if not report_path.is_file():
        fail(f"no file {report_path}")
    try:
        figures = json.loads(report_path.read_text())["figures"]
        reported = {name: float(figures[name]) for name in REPORT_FIGURES}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path} lacks the figure {error} among {', '.join(REPORT_FIGURES)}")
    reported_mw = reported["power_mw"]
    if options.period_ns:
        period_ns = options.period_ns
    elif "period_clk_ns" in figures:
        period_ns = float(figures["period_clk_ns"])
    else:
        fail(f"{report_path} gives no period_clk_ns, and no --period-ns was given")

    missing = sorted(set(cells) - set(instances))
    if missing:
        fail(f"instances.tsv has no line for {len(missing)} of the layout's instances (first {missing[0]})")
    missing = sorted(set(instances) - set(cells))
    if missing:
        fail(f"the connectivity data lacks {len(missing)} of the instances in instances.tsv (first {missing[0]})")

    # groups and units
    power = {}
    split_cells = 0
    split_mw = 0.0
    glue = {"ports": [0, 0.0], "physical": [0, 0.0]}
    for name, cell in cells.items():
        row = instances[name]
        if row["cell"] != cell["cell"]:
            fail(f"{name} is {row['cell']} in instances.tsv and {cell['cell']} in the layout")
        total_mw = row["total_w"] * 1e3
        kind = cell["kind"]
        shares = {}
        if kind == "macro":
            shares["macros"] = total_mw
        elif kind in ("clock_buffer", "clock_gate"):
            shares["clock_network"] = total_mw
        elif kind == "register":
            base = cell["base_internal_w"]
            if base is None or cell["clock_internal_w"] is None:
                fail(f"register {name} has no clock-pin power in the connectivity data")
            if abs(base - row["internal_w"]) > 1e-6 * abs(row["internal_w"]) + 1e-15:
                fail(f"register {name} has {base} W of internal power in the connectivity data and "
                     f"{row['internal_w']} W in instances.tsv, so they come from different runs")
            clock_mw = cell["clock_internal_w"] * 1e3
            shares["clock_network"] = clock_mw
            shares["registers"] = total_mw - clock_mw
        elif kind in ("logic", "physical"):
            shares["combinational"] = total_mw
        else:
            fail(f"{name} has the unknown kind {kind}")
        units = cell["units"].split()
        if not units:
            fail(f"{name} belongs to no unit")
        if len(units) > 1:
            split_cells += 1
            split_mw += total_mw
        if units == ["top"]:
            glue["physical" if kind == "physical" else "ports"][0] += 1
            glue["physical" if kind == "physical" else "ports"][1] += total_mw
        for unit in units:
            entry = power.setdefault(unit, {group: 0.0 for group, _ in GROUPS})
            for group, value in shares.items():
                entry[group] += value / len(units)

    group_mw = {group: sum(entry[group] for entry in power.values()) for group, _ in GROUPS}
    total_mw = sum(group_mw.values())
    listed_mw = sum(row["total_w"] for row in instances.values()) * 1e3
    if abs(total_mw - listed_mw) > 1e-9 * listed_mw:
        fail(f"the groups add up to {total_mw:.6f} mW and instances.tsv to {listed_mw:.6f} mW")
    if abs(total_mw - reported_mw) > TOLERANCE * reported_mw:
        fail(f"instances.tsv adds up to {total_mw:.4f} mW and report.json gives power_mw "
             f"{reported_mw:.4f} mW, more than {TOLERANCE:.1%} apart")

    # clock gating
    gated = {}
    foreign = {}
    for name, cell in cells.items():
        if cell["kind"] != "register":
            continue
        unit = cell["units"]
        entry = gated.setdefault(unit, [0, 0])
        entry[0] += 1
        if cell["gate"] != "-":
            entry[1] += 1
            gate = gates.get(cell["gate"])
            if gate is None:
                fail(f"register {name} is behind {cell['gate']}, which gates.tsv lacks")
            if gate["unit"] != unit:
                key = (cell["gate"], unit)
                foreign[key] = foreign.get(key, 0) + 1

    # tables
    physical_mw = f"{glue['physical'][1]:.3f} mW" if glue["physical"][1] >= 0.0005 else "under 0.001 mW"
    tree_mw = sum(instances[name]["total_w"] for name, cell in cells.items()
                  if cell["kind"] in ("clock_buffer", "clock_gate")) * 1e3
    units = sorted(power, key=lambda unit: unit_order(unit)[0])
    out = [options.title, "=" * len(options.title), ""]
    out.append(f"Generated by scripts/power_breakdown.py from the sign-off run in {options.run}. "
               "The power is that of the run's power check (typical corner, workload activity, extracted "
               "parasitics), taken instance by instance from its instances.tsv. scripts/power_breakdown.tcl "
               "found the clock network, the units and the registers' clock-pin power on the same layout, "
               f"parasitics and activity. The core clock period is {period_ns:g} ns.")
    out += ["", "By group", "--------", ""]
    rows = [[label, f"{group_mw[group]:.3f}", f"{group_mw[group] * period_ns:.1f}",
             f"{100 * group_mw[group] / total_mw:.1f}"] for group, label in GROUPS]
    rows += [["Total", f"{total_mw:.3f}", f"{total_mw * period_ns:.1f}", "100.0"]]
    out.append(table(["Group", "Power (mW)", "Energy per cycle (pJ)", "Share (%)"], rows, "lrrr"))
    out += ["", f"The total agrees with the power check's {reported_mw:.3f} mW. The clock network holds the "
            "clock-tree buffers and inverters, the clock gates and the part of every register's internal "
            "power that its clock pin draws, which is what remains with its other pins at zero toggles. "
            f"The buffers, inverters and gates alone draw {tree_mw:.3f} mW. "
            "The power check counts the clock pins with the registers and gives "
            f"{reported['clock_power_mw']:.3f} mW for the clock, "
            f"{reported['sequential_power_mw']:.3f} mW sequential, "
            f"{reported['combinational_power_mw']:.3f} mW combinational and "
            f"{reported['macro_power_mw']:.3f} mW for the macros."]

    out += ["", "By unit", "-------", ""]
    rows = []
    for unit in units:
        entry = power[unit]
        instance = unit if unit not in ("spares", "clock_tree", "top") else ""
        rows.append([unit_order(unit)[1], instance] + [f"{entry[group]:.3f}" for group, _ in GROUPS]
                    + [f"{sum(entry.values()):.3f}"])
    rows += [["Total", ""] + [f"{group_mw[group]:.3f}" for group, _ in GROUPS] + [f"{total_mw:.3f}"]]
    out.append(table(["Unit", "Instance"] + [label for _, label in GROUPS] + ["Total"], rows, "llrrrrr"))
    out += ["", "All figures are in mW. A register, macro or clock gate belongs to the unit in its name, and so "
            "does a cell named after a unit's register or macro. Every other cell belongs to the units whose "
            "registers, macros, clock gates or named cells its outputs reach first through logic. "
            f"{split_cells} such cells reach several units, and their {split_mw:.3f} mW are split evenly "
            "among those units. A clock-tree buffer belongs to a unit where every sink below it is that "
            "unit's, and to the shared clock tree otherwise. The top-level glue holds "
            f"{glue['ports'][0]} cells ({glue['ports'][1]:.3f} mW) that reach only the block's output ports, "
            f"and {glue['physical'][0]} fill, tap and antenna cells, which draw {physical_mw}. "
            "The spare cells are counted by their names, including any that a metal fix has put to use."]

    out += ["", "Clock gating", "------------", ""]
    rows = []
    for unit in units:
        if unit not in gated:
            continue
        count, behind = gated[unit]
        rows.append([unit_order(unit)[1], str(count), str(behind), f"{100 * behind / count:.1f}"])
    all_registers = sum(count for count, _ in gated.values())
    all_behind = sum(behind for _, behind in gated.values())
    rows += [["Total", str(all_registers), str(all_behind), f"{100 * all_behind / all_registers:.1f}"]]
    out.append(table(["Unit", "Registers", "Behind a gate", "Share (%)"], rows, "lrrr"))
    out += ["", "Every clock gate, with the registers below it, the static probability of its GATE pin and "
            "the toggle rate of its gated clock as a share of the toggle rate at its clock pin:", ""]
    rows = []
    for name in sorted(gates, key=lambda gate: (unit_order(gates[gate]["unit"])[0],
                                                [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", gate)])):
        gate = gates[name]
        if gate["clock_rate"] <= 0:
            fail(f"clock gate {name} has no toggles at its clock pin")
        rows.append([name, unit_order(gate["unit"])[1], f"{gate['registers']:.0f}",
                     f"{100 * gate['enable_duty']:.2f}", f"{100 * gate['gated_rate'] / gate['clock_rate']:.2f}"])
    out.append(table(["Gate", "Unit", "Registers", "Enable duty (%)", "Gated clock (%)"], rows, "llrrr"))
    if foreign:
        notes = [f"{gate} clocks {count} registers of the {unit_order(unit)[1]}"
                 for (gate, unit), count in sorted(foreign.items())]
        out += ["", "Some gates clock registers of another unit: " + ", ".join(notes) + "."]
    out.append("")

    options.rst.write_text("\n".join(out))
    lines = ["unit,group,mw"]
    for unit in units:
        for group, _ in GROUPS:
            lines.append(f"{unit},{group},{power[unit][group]:.6f}")
    options.csv.write_text("\n".join(lines) + "\n")
    print(f"power_breakdown: {total_mw:.3f} mW in {len(units)} units, "
          + ", ".join(f"{label.lower()} {group_mw[group]:.3f}" for group, label in GROUPS)
          + f", against {reported_mw:.3f} mW in report.json")


if __name__ == "__main__":
    main()
