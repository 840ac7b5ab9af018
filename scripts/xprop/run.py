#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
ITEMS = ["s_mask_tready", "s_vec_tready", "m_map_tvalid", "m_map_tuser", "m_map_tlast",
         "pready", "pslverr", "prdata", "apb_access"]


def fail(message):
    print(f"FAIL xprop          {message}")
    sys.exit(2)


def rtl_sources(file_list, root):
    sources = []
    for line in file_list.read_text().splitlines():
        line = line.split("#", 1)[0].split("//", 1)[0].strip()
        if not line:
            continue
        if line.startswith("+"):
            sources.append(line)
            continue
        path = root / line
        if not path.is_file():
            fail(f"{path}, listed in {file_list}, not found")
        sources.append(str(path))
    if not sources:
        fail(f"{file_list} lists no source")
    return sources


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: control outputs known after reset.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl-list", type=Path, help="RTL file list, paths relative to --root")
    design.add_argument("--netlist", type=Path, help="gate-level netlist of region_stabilizer")
    parser.add_argument("--root", type=Path, default=ROOT, help="where the listed RTL paths start")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    simulator = os.environ.get("XPROP_SIM", "").strip()
    if not simulator:
        fail("XPROP_SIM names no simulator command")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")

    # kit models: the clock gate cell is in the RTL too, and every cell in the netlist
    if arguments.netlist:
        if not arguments.netlist.is_file():
            fail(f"{arguments.netlist} not found")
        design_files = [str(arguments.netlist.resolve())]
    else:
        if not arguments.rtl_list.is_file():
            fail(f"{arguments.rtl_list} not found")
        design_files = rtl_sources(arguments.rtl_list, arguments.root.resolve())

    # the SRAM macros that the design instantiates, by their cell names
    macros = set()
    for path in design_files:
        if not path.startswith("+"):
            macros.update(re.findall(r"^\s*(RM_IHPSG13_1P_\w+_c2_bm_bist)\s", Path(path).read_text(), re.M))
    if not macros:
        fail("the design instantiates no SRAM macro")

    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    libraries = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        *(kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in sorted(macros)),
    ]
    for path in libraries:
        if not path.is_file():
            fail(f"{path} not found")

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "sim.f"
    lines = [f"-v {path}" for path in libraries] + design_files + [str(HERE / "xprop_tb.sv")]
    file_list.write_text("\n".join(lines) + "\n")

    command = shlex.split(simulator) + ["-f", str(file_list)]
    print("xprop: " + " ".join(shlex.quote(word) for word in command))
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    log = result.stdout + result.stderr
    (work / "sim.log").write_text(log)

    seen = {}
    for line in log.splitlines():
        match = re.match(r"^(PASS|FAIL) (\w+)\s", line)
        if match:
            print(line)
            seen[match[2]] = match[1]
        elif line.startswith("xprop: "):
            print(line)
    summary = re.search(r"^xprop: (\d+) passed, (\d+) failed$", log, re.M)
    missing = [item for item in ITEMS if item not in seen]
    if result.returncode != 0 or not summary or missing:
        print("\n".join(log.splitlines()[-20:]))
        fail(f"simulator exit {result.returncode}, "
             + (f"no result for {', '.join(missing)}, " if missing else "")
             + f"log in {work / 'sim.log'}")
    return 1 if "FAIL" in seen.values() else 0


if __name__ == "__main__":
    sys.exit(main())
