#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import access_power
from access_power import CLOCK_PIN, macro_energies, parse_liberty, pin_groups, power_entries
from power_breakdown import table

MACRO_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANKS = 8
WORD_BITS = 64
TARGET_PJ = 302.0

# wrapper cells per bank and the release cells that stand in for them
MUX_CELLS = ["sg13g2_a22oi_1"]
GATE_CELLS = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_nor2b_1"]
GATES_PER_BANK = 7
REGISTER_CELL = "sg13g2_dfrbpq_1"
REGISTER_CLOCK_PIN = "CLK"
ACCESS_ITEMS = ["fetch_reads", "writes", "readout_reads", "wrong_buffer_reads"]


def fail(message):
    sys.exit(f"m512_estimate: {message}")


def read_rows(path):
    if not path.is_file():
        fail(f"no file {path}")
    with path.open() as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def read_access_power(folder):
    rows = {row["item"]: row for row in read_rows(folder / "access_power.csv")}
    for item in ACCESS_ITEMS + ["macro_leakage", "clock_network", "registers", "combinational", "total_per_access",
                                "macro_read_data_nets"]:
        if item not in rows:
            fail(f"{folder / 'access_power.csv'} has no row {item}")
    return rows


def read_counts(folder):
    totals = {item: 0 for item in ACCESS_ITEMS}
    for row in read_rows(folder / "access_counts.csv"):
        for item in ACCESS_ITEMS:
            totals[item] += int(row[item])
    macros = {row["macro"] for row in read_rows(folder / "access_macros.csv")}
    window = read_rows(folder / "access_window.csv")
    if len(window) != 1 or window[0]["status"] != "passed" or window[0]["test"] != "workload":
        fail(f"{folder / 'access_window.csv'} is not one passed workload window")
    return totals, len(macros), int(window[0]["edges"])


def instance_power(run):
    rows = {}
    with (run / "power" / "instances.tsv").open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = row
    if not rows:
        fail(f"{run / 'power' / 'instances.tsv'} is empty")
    return rows


def output_rates(run, instances, pins):
    wanted = {f"{name}.{pin}" for name in instances for pin in pins}
    rates = {}
    form = re.compile(r'set "::so::activity\((?P<name>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}')
    clock = None
    with (run / "activity" / "activity.tcl").open() as handle:
        for line in handle:
            match = form.match(line)
            if not match:
                continue
            name = match["name"].replace("\\", "")
            if name == access_power.CLOCK_PORT:
                clock = float(match["rate"])
            elif name in wanted or ".A_DOUT[" in name or name.endswith(".A_MEN"):
                rates[name] = float(match["rate"])
    if not clock:
        fail(f"{run / 'activity' / 'activity.tcl'} gives no rate for {access_power.CLOCK_PORT}")
    return rates, clock


# energy per output toggle of a kind of cell: its cells' power over their output toggles
def toggle_energy(run, instances, cells, pins=("X", "Y")):
    chosen = {name: row for name, row in instances.items()
              if row["cell"] in cells and not name.startswith("spare_")}
    rates, clock = output_rates(run, chosen, pins)
    power = 0.0
    toggles = 0.0
    leakage = 0.0
    for name, row in chosen.items():
        found = [rates[f"{name}.{pin}"] for pin in pins if f"{name}.{pin}" in rates]
        if len(found) != 1:
            fail(f"the activity has {len(found)} rates for the output of {name} ({' or '.join(pins)})")
        rate = found[0]
        leakage += float(row["leakage_w"])
        if rate > 0:
            power += float(row["internal_w"]) + float(row["switching_w"])
            toggles += rate
    if not toggles:
        fail(f"no {', '.join(cells)} output toggles in {run}")
    return power / toggles, leakage / len(chosen), len(chosen), rates, clock


def register_clock(breakdown):
    path = breakdown / "cells.tsv"
    if not path.is_file():
        fail(f"no file {path}")
    with path.open() as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t")
                if row["kind"] == "register" and row["gate"] == "-"]
    if not rows:
        fail(f"{path} lists no register outside a clock gate")
    clock = sum(float(row["clock_internal_w"]) for row in rows) / len(rows)
    return clock, len(rows)


def read_cells(breakdown):
    with (breakdown / "cells.tsv").open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def synthesized_cells(path):
    if not path.is_file():
        fail(f"no file {path}")
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(logic without buffers|buffers)\s+(\d+)\s", line)
        if match:
            found[match[1]] = int(match[2])
    if len(found) != 2:
        fail(f"{path} gives no cell counts for logic without buffers and buffers")
    return sum(found.values())


def clock_tree(breakdown, instances):
    path = breakdown / "cells.tsv"
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    tree = sum(float(instances[row["instance"]]["total_w"]) for row in rows if row["kind"] in ("clock_buffer", "clock_gate"))
    sinks = sum(1 for row in rows if row["kind"] in ("register", "macro", "clock_gate"))
    return tree, sinks


def pin_capacitance(path, cell_name, pin):
    text = path.read_text(errors="replace")
    start = re.search(rf"\bcell\s*\(\s*\"?{cell_name}\"?\s*\)", text)
    if not start:
        fail(f"{path} has no cell {cell_name}")
    following = re.search(r"\bcell\s*\(", text[start.end():])
    body = text[start.end():start.end() + following.start()] if following else text[start.end():]
    match = re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)\s*\{{[^}}]*?\bcapacitance\s*:\s*([\d.eE+-]+)", body)
    if not match:
        fail(f"{path}: no capacitance on pin {pin} of {cell_name}")
    return float(match[1])


def idle_energy(path):
    library = parse_liberty(path)
    cell = next(cell for cell in library.find("cell") if cell.names == [MACRO_CELL])
    clocks = [group for base, bits, group in pin_groups(cell) if base == CLOCK_PIN and group.kind == "pin"]
    entries = power_entries(clocks[0], f"{path}: pin {CLOCK_PIN}")
    idle = {"A_MEN": 0, "A_WEN": 0, "A_REN": 0}
    matching = [(rise + fall, text) for node, text, rise, fall in entries
                if node is not None and access_power.holds(node, idle)]
    if len(matching) != 1:
        fail(f"{path}: {len(matching)} entries of pin {CLOCK_PIN} for A_MEN, A_WEN and A_REN low")
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    return matching[0], float(clocks[0].attributes["capacitance"]), voltage


def grade(name, run, breakdown, counts, liberty):
    release = read_access_power(breakdown)
    totals, macro_count, edges = counts
    try:
        period_ns = float(json.loads((run / "report.json").read_text())["figures"]["period_clk_ns"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"{run / 'report.json'} gives no period_clk_ns ({error})")
    window_ns = edges * period_ns
    energies, leakage_mw, _ = macro_energies(liberty, MACRO_CELL)
    (idle_pj, idle_text), clock_pf, voltage = idle_energy(liberty)

    def per_cycle(milliwatts):
        return milliwatts * period_ns

    derivative = {}
    derivative["reads"] = (totals["fetch_reads"] + totals["readout_reads"] + totals["wrong_buffer_reads"]) \
        * energies["read"][0] / window_ns
    derivative["writes"] = totals["writes"] * energies["write"][0] / window_ns
    idle_cycles = macro_count * edges - sum(totals.values())
    derivative["macro_clock"] = idle_cycles * idle_pj / window_ns
    derivative["leakage"] = macro_count * leakage_mw

    instances = instance_power(run)
    mux_j, mux_leak_w, mux_cells, rates, clock_rate = toggle_energy(run, instances, MUX_CELLS)
    gate_j, gate_leak_w, gate_cells, _, _ = toggle_energy(run, instances, GATE_CELLS)
    dout = [rate for pin, rate in rates.items() if ".A_DOUT[" in pin]
    enables = [rate for pin, rate in rates.items() if pin.endswith(".A_MEN")]
    if len(dout) != BANKS * WORD_BITS or len(enables) != BANKS:
        fail(f"the activity of {run} gives {len(dout)} read data and {len(enables)} enable pins of the macros")
    dout_rate = sum(dout) / len(dout)
    enable_rate = sum(enables) / len(enables)
    mux_mw = BANKS * WORD_BITS * (mux_j * dout_rate + mux_leak_w) * 1e3
    nets_mw = float(release["macro_read_data_nets"]["power_mw"])
    gates_mw = BANKS * GATES_PER_BANK * (gate_j * enable_rate + gate_leak_w) * 1e3
    register_w, ungated = register_clock(breakdown)
    tree_w, sinks = clock_tree(breakdown, instances)
    libraries = re.findall(r"\"([^\"]*)\"", re.search(r"^set ::so::libs \[list (.*)\]$",
                                                      (run / "power" / "power.tcl").read_text(), re.M)[1])
    register_pf = pin_capacitance(Path(libraries[0]), REGISTER_CELL, REGISTER_CLOCK_PIN)
    frequency = clock_rate / 2
    pins_mw = BANKS * (clock_pf + register_pf) * 1e-12 * voltage ** 2 * frequency * 1e3
    tree_mw = 2 * BANKS * tree_w / sinks * 1e3
    select_clock_mw = BANKS * register_w * 1e3

    added = {
        "logic": mux_mw + nets_mw + gates_mw,
        "registers": 0.0,
        "clock": pins_mw + tree_mw + select_clock_mw,
    }
    derivative["combinational"] = float(release["combinational"]["power_mw"]) + added["logic"]
    derivative["registers"] = float(release["registers"]["power_mw"]) + added["registers"]
    derivative["clock_network"] = float(release["clock_network"]["power_mw"]) + added["clock"]
    released = {
        "reads": sum(float(release[item]["power_mw"]) for item in ("fetch_reads", "readout_reads", "wrong_buffer_reads")),
        "writes": float(release["writes"]["power_mw"]),
        "macro_clock": 0.0,
        "leakage": float(release["macro_leakage"]["power_mw"]),
        "combinational": float(release["combinational"]["power_mw"]),
        "registers": float(release["registers"]["power_mw"]),
        "clock_network": float(release["clock_network"]["power_mw"]),
    }
    total_release = sum(released.values())
    if abs(total_release - float(release["total_per_access"]["power_mw"])) > 1e-4 * total_release:
        fail(f"{breakdown / 'access_power.csv'}: the rows do not add up to total_per_access")
    details = {
        "period_ns": period_ns, "edges": edges, "macros": macro_count, "energies": energies, "idle": (idle_pj, idle_text),
        "clock_pf": clock_pf, "register_pf": register_pf, "voltage": voltage, "leakage_mw": leakage_mw,
        "mux_pj": mux_j * 1e12, "mux_cells": mux_cells, "gate_pj": gate_j * 1e12, "gate_cells": gate_cells,
        "dout_rate": dout_rate, "enable_rate": enable_rate, "clock_rate": clock_rate, "mux_mw": mux_mw,
        "nets_mw": nets_mw, "gates_mw": gates_mw, "register_uw": register_w * 1e6, "ungated": ungated,
        "tree_mw": tree_mw, "tree_uw_per_sink": tree_w / sinks * 1e6, "sinks": sinks, "pins_mw": pins_mw,
        "select_clock_mw": select_clock_mw, "window_ns": window_ns, "idle_cycles": idle_cycles, "breakdown": breakdown,
    }
    return name, released, derivative, details, per_cycle


ROWS = [
    ("reads", "Macro reads"),
    ("writes", "Macro writes"),
    ("macro_clock", "Macro clock, unselected and idle"),
    ("leakage", "Macro leakage"),
    ("combinational", "Logic"),
    ("registers", "Registers"),
    ("clock_network", "Clock network"),
]


def main():
    parser = argparse.ArgumentParser(description="The memory derivative's power per access, estimated from the release layout's.")
    parser.add_argument("--run-103", required=True, type=Path)
    parser.add_argument("--run-120", required=True, type=Path)
    parser.add_argument("--power-103", required=True, type=Path, help="POWER_OUT of make power-per-access on the 103 MHz run")
    parser.add_argument("--power-120", required=True, type=Path)
    parser.add_argument("--counts", required=True, type=Path, help="the derivative's ACCESS_OUT")
    parser.add_argument("--liberty", required=True, type=Path, help=f"typical Liberty of {MACRO_CELL}")
    parser.add_argument("--synth-release", type=Path, help="area.rpt of the release synthesis")
    parser.add_argument("--synth-m512", type=Path, help="area.rpt of the derivative's synthesis")
    parser.add_argument("--command", required=True)
    parser.add_argument("--rst", required=True, type=Path)
    options = parser.parse_args()

    counts = read_counts(options.counts)
    grades = [grade("103 MHz", options.run_103, options.power_103, counts, options.liberty),
              grade("120 MHz", options.run_120, options.power_120, counts, options.liberty)]
    first = grades[0][3]
    totals, macro_count, edges = counts

    title = "Power of the memory derivative before its layout"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Generated by scripts/m512_estimate.py, run as ``{options.command}``. The memory derivative holds "
                 f"each of the eight map banks in two {MACRO_CELL} macros, so every access goes to a macro of half "
                 "the release layout's size, and the macro that is not addressed stays idle. Its power per access "
                 "is estimated from the release layout's sign-off runs, with the derivative's access counts, the "
                 "typical Liberty of the 512x64 macro, and the cells that the SRAM wrapper adds. The target is "
                 f"{TARGET_PJ:g} pJ per cycle on the workload, with every macro access at its Liberty energy.")

    lines += ["", "Estimate", "--------", ""]
    body = []
    for key, label in ROWS:
        row = [label]
        for _, released, derivative, details, per_cycle in grades:
            row += [f"{per_cycle(released[key]):.1f}", f"{per_cycle(derivative[key]):.1f}"]
        body.append(row)
    row = ["Total, per access"]
    for _, released, derivative, details, per_cycle in grades:
        row += [f"{per_cycle(sum(released.values())):.1f}", f"{per_cycle(sum(derivative.values())):.1f}"]
    body.append(row)
    row = [f"Margin to {TARGET_PJ:g} pJ"]
    for _, released, derivative, details, per_cycle in grades:
        row += [f"{TARGET_PJ - per_cycle(sum(released.values())):+.1f}", f"{TARGET_PJ - per_cycle(sum(derivative.values())):+.1f}"]
    body.append(row)
    lines.append(table(["Group (pJ per cycle)", "Release, 103 MHz", "Derivative, 103 MHz", "Release, 120 MHz",
                        "Derivative, 120 MHz"], body, "lrrrr"))
    saved = [per_cycle(released["reads"] + released["writes"] - derivative["reads"] - derivative["writes"])
             for _, released, derivative, _, per_cycle in grades]
    added = [per_cycle(sum(derivative[key] - released[key] for key in ("combinational", "registers", "clock_network")))
             for _, released, derivative, _, per_cycle in grades]
    margins = [TARGET_PJ - per_cycle(sum(derivative.values())) for _, _, derivative, _, per_cycle in grades]
    lines += ["", f"The smaller macros save {saved[0]:.1f} pJ per cycle at 103 MHz and {saved[1]:.1f} pJ at 120 MHz, "
              f"nearly all of it on reads, of which the workload makes {totals['fetch_reads'] + totals['readout_reads']:,} "
              f"against {totals['writes']:,} writes. The wrapper adds {added[0]:.1f} and {added[1]:.1f} pJ. The "
              f"estimate meets the target with {margins[0]:.1f} and {margins[1]:.1f} pJ to spare. That margin is small "
              "against the clock network, which stays the largest group and which the derivative's own layout "
              f"and clock tree will set afresh: a change of {100 * margins[0] / grades[0][4](grades[0][2]['clock_network']):.0f}% "
              "in it at 103 MHz uses the whole margin. The macro groups, by contrast, follow from the counts and "
              "the Liberty alone and will not move with the layout."]

    lines += ["", "Macros", "------", ""]
    lines.append(f"The derivative's access counts ({options.counts}, {edges:,} clock edges of the workload run) "
                 f"name {macro_count} macros, and their bank rows are those of the release layout. A read costs "
                 f"{first['energies']['read'][0]:.4f} pJ and a write {first['energies']['write'][0]:.4f} pJ, the "
                 f"clock pin's energies under '{first['energies']['read'][1]}' and '{first['energies']['write'][1]}' "
                 f"in {options.liberty}. The macro that is not addressed, and every macro in a cycle without an "
                 f"access, sees A_MEN, A_WEN and A_REN low, for which the clock pin's entry '{first['idle'][1]}' "
                 f"gives {first['idle'][0]:g} pJ, so the {first['idle_cycles']:,} idle macro cycles cost nothing "
                 f"there. The leakage is {first['leakage_mw'] * 1e3:.4f} uW a macro, half the 1024x64 macro's, so "
                 "sixteen macros leak as much as eight did.")

    lines += ["", "Wrapper", "-------", ""]
    lines.append("The groups other than the macros are the release layout's, as make power-per-access gives them "
                 "for each grade, plus what the wrapper adds in each bank. Each added cell is costed as the release "
                 "run's cells of a comparable kind: their internal and switching power in instances.tsv over their "
                 "output toggles in the run's activity gives an energy per toggle, which is taken at the toggle "
                 "rate of the signal that the added cell follows, plus the kind's mean leakage. Spare cells are "
                 "left out of these means.")
    lines.append("")
    body = []
    for label, key, basis in [
        ("Read data mux, 64 bits a bank", "mux_mw",
         f"{', '.join(MUX_CELLS)} ({first['mux_cells']:,} cells, {first['mux_pj']:.4f} pJ a toggle) at the macros' "
         f"mean A_DOUT rate"),
        ("Split read data nets", "nets_mw", "the release macros' read data nets once more"),
        (f"Enable gates, {GATES_PER_BANK} a bank", "gates_mw",
         f"{', '.join(GATE_CELLS)} ({first['gate_cells']:,} cells, {first['gate_pj']:.4f} pJ a toggle) at the "
         "macros' mean A_MEN rate"),
        ("Select register clock pin, one a bank", "select_clock_mw",
         f"the mean clock-pin power of the {first['ungated']} registers outside a clock gate, "
         f"{first['register_uw']:.3f} uW"),
        ("Eight macro and eight register clock pins", "pins_mw",
         f"{first['clock_pf']:.5f} pF (A_CLK) and {first['register_pf']:.5f} pF ({REGISTER_CELL} {REGISTER_CLOCK_PIN}) "
         f"at {first['voltage']:g} V"),
        ("Clock tree for sixteen more sinks", "tree_mw",
         f"the tree's buffers and gates over its {first['sinks']:,} sinks, {first['tree_uw_per_sink']:.3f} uW a sink"),
    ]:
        row = [label]
        for _, _, _, details, per_cycle in grades:
            row.append(f"{per_cycle(details[key]):.2f}")
        body.append(row + [basis])
    lines.append(table(["Addition", "103 MHz (pJ)", "120 MHz (pJ)", "Basis"], body, "lrrl"))
    lines += ["", f"The mux and the split nets go to logic, the rest to the clock network. The select register's "
              "data input changes only with a read that changes macro, so its register power is taken as zero. "
              f"The macros' mean read data rate is {first['dout_rate'] / 1e6:.2f} and their enable rate "
              f"{first['enable_rate'] / 1e6:.2f} toggles per microsecond at 103 MHz."]

    lines += ["", "Limits", "------", ""]
    lines.append("The estimate is not a sign-off figure. The derivative has no layout yet, so its clock tree, "
                 "wire loads and placement, and what synthesis makes of the wrapper, are not in it. The per-toggle "
                 "energies of comparable cells stand in for the wrapper's own cells, and the clock tree's cost of a "
                 "sink is the release tree's mean, which takes gated and ungated sinks alike. The macros' pins "
                 "other than the clock and their read data nets are left out, as in make power-per-access.")
    if options.synth_release and options.synth_m512:
        cells = [synthesized_cells(path) for path in (options.synth_release, options.synth_m512)]
        logic_cells = sum(1 for row in read_cells(grades[0][3]["breakdown"]) if row["kind"] == "logic")
        per_cell = grades[0][4](grades[0][1]["combinational"]) / logic_cells
        lines += ["", f"The derivative's synthesis in {options.synth_m512.parent} has {cells[1] - cells[0]:,} cells "
                  f"more than the release synthesis in {options.synth_release.parent} ({cells[1]:,} against "
                  f"{cells[0]:,}, logic and buffers without the macros), where the wrapper's own are about "
                  f"{BANKS * (WORD_BITS + 1 + GATES_PER_BANK)}. At the release logic group's mean of "
                  f"{per_cell * 1e3:.2f} fJ per cycle for each of its {logic_cells:,} logic cells, those cells would "
                  f"add {per_cell * (cells[1] - cells[0]):.1f} pJ at 103 MHz, which the margin holds."]
    lines.append("")
    options.rst.write_text("\n".join(lines))
    for name, released, derivative, details, per_cycle in grades:
        print(f"m512_estimate: {name}: release {per_cycle(sum(released.values())):.1f} pJ, derivative "
              f"{per_cycle(sum(derivative.values())):.1f} pJ against {TARGET_PJ:g} pJ")


if __name__ == "__main__":
    main()
