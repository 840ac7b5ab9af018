#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))
import run as scan_shift  # noqa: E402

BENCH_TOP = "region_stabilizer_tb"
SCAN_TOP = "scan_capture_tb"
INSTANCE = "dut"

# The second phase puts pclk's rising edges at the registers this far behind
# clk's at the start of a run.
PHASE_LAG_NS = 0.1


def fail(message):
    print(f"FAIL gls_plan     {message}")
    sys.exit(2)


def bench_constant(text, name):
    found = re.search(rf"localparam\s+real\s+{name}\s*=\s*([0-9.]+)\s*;", text)
    if not found:
        fail(f"the testbench has no {name}")
    return float(found[1])


def mean_arrivals(path):
    # list-table rows: mode, corner, clock, earliest and latest insertion, mean arrival
    rows = []
    for line in Path(path).read_text().splitlines():
        item = re.match(r"^\s+(\*\s+)?-\s+(.*?)\s*$", line)
        if item:
            if item[1]:
                rows.append([])
            if rows:
                rows[-1].append(item[2])
    arrivals = {}
    for row in rows:
        if len(row) == 6 and row[0] == "func":
            arrivals[(row[1], row[2])] = float(row[5])
    if not arrivals:
        fail(f"no functional mode rows in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Runs of the timing-annotated simulation of one layout.")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--rtl-list", required=True, type=Path)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--insertion", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--grade", action="append", required=True, help="GRADE=PERIOD_NS")
    parser.add_argument("--corner", action="append", required=True, help="CORNER=min|max:SDF:EXPECTED")
    parser.add_argument("--runs", required=True, help="bench runs to take, or all")
    parser.add_argument("--left-out", required=True, type=Path, help="reasons of the runs left out")
    parser.add_argument("--rtl-work", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--phases", default="p1 p2")
    parser.add_argument("--port-timing", default="p1", help="phases whose runs check the port budgets")
    parser.add_argument("--no-scan", action="store_true")
    parser.add_argument("--no-bench", action="store_true")
    parser.add_argument("--subset", action="store_true", help="a part of the set, whose other runs need no reason")
    arguments = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    cells = [kit / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    design = json.loads(arguments.design.read_text())

    # the SRAM models of the layout's own macro, which its netlist must instantiate
    if not arguments.netlist.is_file():
        fail(f"{arguments.netlist} not found")
    macros = design.get("macros", [])
    placed = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", arguments.netlist.read_text(), re.M)))
    if not macros or placed != sorted(set(macros)):
        fail(f"{arguments.design} names the macros {' '.join(macros) or 'none'}, the netlist instantiates "
             f"{' '.join(placed) or 'none'}")
    sram = [kit / "sg13g2_sram" / "verilog" / name for name in
            ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", *[f"{macro}.v" for macro in macros]]]

    bench_files = [ROOT / name for name in design["bench"]["files"]]
    rtl_files = [ROOT / line.split("#")[0].strip() for line in arguments.rtl_list.read_text().splitlines()
                 if line.split("#")[0].strip() and not line.startswith("+")]
    for path in [arguments.netlist, arguments.insertion, arguments.chains, liberty, *cells, *sram, *bench_files, *rtl_files]:
        if not path.is_file():
            fail(f"{path} not found")

    # The runs compile a copy of the bench taken now, so that an edit during a
    # long set reaches none of them.
    work = arguments.work.resolve()
    (work / "bench").mkdir(parents=True, exist_ok=True)
    copies = []
    for path in bench_files:
        copy = work / "bench" / path.name
        if not copy.exists() or copy.read_bytes() != path.read_bytes():
            shutil.copyfile(path, copy)
        copies.append(copy)
    bench_files = copies
    bench_text = (work / "bench" / "region_stabilizer_tb.sv").read_text()
    pclk_period = bench_constant(bench_text, "PCLK_PERIOD")
    default_start = bench_constant(bench_text, "PCLK_START")
    arrivals = mean_arrivals(arguments.insertion)

    # the bench's runs, without the plusargs that only the two-state simulator takes
    runs = {}
    for entry in design["bench"]["plusargs"]:
        words = [word for word in shlex.split(entry) if not word.startswith("+verilator+")]
        name = re.fullmatch(r"\+test=(\w+)", words[0])
        if not name:
            fail(f"bench run without +test: {entry}")
        runs[name[1]] = words
    chosen = list(runs) if arguments.runs == "all" else arguments.runs.split()
    unknown = [name for name in chosen if name not in runs]
    if unknown:
        fail(f"no bench run {' '.join(unknown)}")
    reasons = {}
    for line in arguments.left_out.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, _, reason = line.partition(":")
            reasons[name.strip()] = reason.strip()
    left_out = {name: reasons.get(name, "") for name in runs if name not in chosen}
    missing = [name for name, reason in left_out.items() if not reason]
    if arguments.subset:
        left_out = {}
    elif missing:
        fail(f"runs left out without a reason in {arguments.left_out}: {' '.join(missing)}")

    grades = []
    for text in arguments.grade:
        grade, _, period = text.partition("=")
        grades.append((grade, float(period)))
    corners = []
    for text in arguments.corner:
        corner, _, rest = text.partition("=")
        side, sdf, expected = rest.split(":")
        if side not in ("min", "max") or not Path(sdf).is_file() or not Path(expected).is_file():
            fail(f"corner {text}: no SDF or expectation, or a side other than min and max")
        for clock in ("clk", "pclk"):
            if (corner, clock) not in arrivals:
                fail(f"no mean arrival of {clock} at {corner} in {arguments.insertion}")
        # The table's mean arrival has no derate, and the SDF scales every delay
        # by its corner's, the clock tree's too.
        with open(sdf) as stream:
            header = "".join(stream.readline() for _ in range(3))
        derates = re.search(r"^// generated by .* (?:late|early) derates ([0-9.]+) on cells and ([0-9.]+) on nets$", header, re.M)
        if not derates or derates[1] != derates[2]:
            fail(f"{sdf} names no single derate of cells and nets")
        corners.append((corner, side, str(Path(sdf).resolve()), str(Path(expected).resolve()), float(derates[1])))

    # scan: the port file and the zero-delay reference's cell models
    scan_work = work / "scan"
    scan_work.mkdir(parents=True, exist_ok=True)
    chains = scan_shift.read_chains(arguments.chains)
    scan_shift.write_port_file(scan_shift.read_ports(arguments.netlist), scan_work / "dut_ports.svh")
    scan_shift.write_cell_models(liberty, scan_work / "cell_models.v")
    chain_args = []
    for index, chain in sorted(chains.items()):
        chain_args += [f"+length{index}={chain['length']}", f"+clock{index}={chain['clock']}"]

    netlist = str(arguments.netlist.resolve())
    scan_bench = str(ROOT / "scripts" / "scan_shift" / "scan_capture_tb.sv")
    builds = {
        "rtl": {"top": BENCH_TOP, "instance": INSTANCE, "libraries": [str(path) for path in cells + sram],
                "sources": [str(path) for path in rtl_files + bench_files]},
        "netlist": {"top": BENCH_TOP, "instance": INSTANCE, "libraries": [str(path) for path in cells + sram],
                    "sources": [netlist] + [str(path) for path in bench_files]},
        "scan": {"top": SCAN_TOP, "instance": INSTANCE, "libraries": [str(path) for path in cells + sram],
                 "include_dirs": [str(scan_work)], "sources": [netlist, scan_bench]},
        "scan_zero_delay": {"top": SCAN_TOP, "instance": INSTANCE, "defines": ["FUNCTIONAL"], "include_dirs": [str(scan_work)],
                            "sources": [str(scan_work / "cell_models.v"), str(ROOT / "scripts/scan_shift/clock_gate_cells.v"),
                                        *[str(path) for path in sram], netlist, scan_bench]},
    }

    jobs = []
    references = {}
    for grade, period in grades:
        for corner, side, sdf, expected, derate in corners:
            clk_arrival = round(arrivals[(corner, "clk")] * derate, 4)
            pclk_arrival = round(arrivals[(corner, "pclk")] * derate, 4)
            lagging = (period / 2.0 + clk_arrival + PHASE_LAG_NS - pclk_arrival - pclk_period / 2.0) % period
            phases = [(phase, start) for phase, start in (("p1", default_start), ("p2", round(lagging, 3)))
                      if phase in arguments.phases.split()]
            timing = {"file": sdf, "side": side, "expected": expected}
            for phase, start in ([] if arguments.no_bench else phases):
                phase_args = [] if start == default_start else [f"+pclk_start_ns={start:.3f}"]
                for name in chosen:
                    common = runs[name] + [f"+period_ns={period}"] + phase_args
                    reference = f"rtl-{grade}-{start:.3f}-{name}"
                    if reference not in references:
                        references[reference] = {
                            "id": reference, "build": "rtl", "kind": "bench", "plusargs": common, "sdf": None,
                            "timeout_s": 3600, "weight": 1, "output": str(arguments.rtl_work.resolve()),
                            "inputs": [str(path) for path in rtl_files + bench_files],
                            "labels": {"grade": grade, "period_ns": period, "pclk_start_ns": start, "run": name}}
                    jobs.append({
                        "id": f"{grade}-{corner.split('_')[0]}-{phase}-{name}", "build": "netlist", "kind": "bench",
                        "plusargs": common + [f"+clk_arrival_ns={clk_arrival:.4f}", f"+pclk_arrival_ns={pclk_arrival:.4f}"]
                        + (["+port_timing"] if phase in arguments.port_timing.split() else []),
                        "sdf": timing, "timeout_s": 7200, "weight": 10, "reference": reference,
                        "inputs": [netlist, sdf] + [str(path) for path in bench_files],
                        "labels": {"layout": arguments.layout, "grade": grade, "period_ns": period, "corner": corner,
                                   "phase": phase, "pclk_start_ns": start, "run": name, "clk_arrival_ns": clk_arrival,
                                   "port_timing": phase in arguments.port_timing.split(),
                                   "pclk_arrival_ns": pclk_arrival, "pclk_period_ns": pclk_period}})
            if arguments.no_scan:
                continue
            jobs.append({
                "id": f"{grade}-{corner.split('_')[0]}-scan", "build": "scan", "kind": "scan",
                "plusargs": chain_args + [f"+capture_period_ns={period}", f"+clk_arrival_ns={clk_arrival:.4f}"],
                "sdf": timing, "timeout_s": 7200, "weight": 10, "reference": f"{grade}-zero-scan",
                "inputs": [netlist, sdf, scan_bench],
                "labels": {"layout": arguments.layout, "grade": grade, "period_ns": period, "corner": corner,
                           "phase": "-", "run": "scan", "clk_arrival_ns": clk_arrival, "pclk_period_ns": pclk_period}})
        if arguments.no_scan:
            continue
        jobs.append({
            "id": f"{grade}-zero-scan", "build": "scan_zero_delay", "kind": "scan",
            "plusargs": chain_args + [f"+capture_period_ns={period}"], "sdf": None, "timeout_s": 3600, "weight": 5,
            "inputs": [netlist, scan_bench], "labels": {"layout": arguments.layout, "grade": grade, "period_ns": period,
                                            "corner": "zero delay", "phase": "-", "run": "scan"}})
    bench_sha1 = hashlib.sha1(b"".join(path.read_bytes() for path in bench_files)).hexdigest()[:12]
    plan = {"layout": arguments.layout, "netlist": netlist, "bench_sha1": bench_sha1, "builds": builds,
            "jobs": list(references.values()) + jobs,
            "left_out": left_out, "runs": chosen}
    arguments.out.write_text(json.dumps(plan, indent=1) + "\n")
    print(f"gls plan: {arguments.layout}, {len(jobs)} runs with delays and {len(references)} RTL references; "
          f"left out: {', '.join(left_out) or 'none'}")


if __name__ == "__main__":
    main()
