#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
TOP = "region_stabilizer"
CHAINS = 8
DRIVEN = {
    "clk": 1, "pclk": 1, "rst_n": 1, "presetn": 1, "scan_en": 1, "test_mode": 1,
    "scan_in": CHAINS, "scan_out": CHAINS,
}


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        header = re.fullmatch(r"chain (\d+) clock (\w+) length (\d+)", line)
        if header:
            current = int(header[1])
            chains[current] = {"clock": header[2], "length": int(header[3]), "members": 0}
        elif current is None:
            fail(f"{path}:{number}: flip-flop before the first chain line")
        else:
            chains[current]["members"] += 1
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["members"] != chain["length"] or chain["length"] == 0:
            fail(f"{path}: chain {index} says {chain['length']} flip-flops and lists {chain['members']}")
        if chain["clock"] not in ("clk", "pclk"):
            fail(f"{path}: chain {index} is on clock {chain['clock']}")
    return chains


def read_ports(netlist):
    text = netlist.read_text()
    module = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{netlist} holds no module {TOP}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
    for direction, msb, lsb, name in declaration.findall(module[1]):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        fail(f"no ports read from {TOP} in {netlist}")
    for name, width in DRIVEN.items():
        if name not in ports or ports[name][1] != width:
            fail(f"{netlist}: port {name} missing or not {width} bits wide")
    return ports


def write_port_file(ports, path):
    lines = []
    for name, (direction, width) in sorted(ports.items()):
        if name in DRIVEN:
            continue
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"logic {vector}{name} = '0;")
        else:
            lines.append(f"wire {vector}{name};")
    path.write_text("\n".join(lines) + "\n")


def write_cell_models(liberty, path):
    # Liberty functions give flops with nonblocking updates, which keep the
    # zero-delay shift free of races behind clock gates and buffers
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not path.exists():
        fail(f"cell models not written from {liberty}:\n{result.stdout}{result.stderr}")
    text = path.read_text()
    if re.search(r"^module\s+sg13g2_s?lgcp_1\b", text, re.M):
        fail("the Liberty models now hold a clock gate; drop clock_gate_cells.v")
    path.write_text("`timescale 1ns / 1ps\n" + text)


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", default=3600, type=int)
    arguments = parser.parse_args()

    simulator = os.environ.get("SCAN_SIM", "").strip()
    if not simulator:
        fail("SCAN_SIM names no simulator command")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    if not arguments.netlist.is_file():
        fail(f"{arguments.netlist} not found")
    # the SRAM models of the macros that the netlist instantiates
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_1P_\w+_c2_bm_bist)\s", arguments.netlist.read_text(), re.M)))
    if not macros:
        fail(f"{arguments.netlist} instantiates no SRAM macro")
    sram = [kit / "sg13g2_sram" / "verilog" / name for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v", *(f"{macro}.v" for macro in macros))]
    for path in [arguments.chains, liberty, *sram]:
        if not path.is_file():
            fail(f"{path} not found")

    chains = read_chains(arguments.chains)
    ports = read_ports(arguments.netlist)

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cell_models.v"
    write_cell_models(liberty, models)
    write_port_file(ports, work / "dut_ports.svh")

    sources = [models, HERE / "clock_gate_cells.v", *sram, arguments.netlist.resolve(),
               HERE / "scan_shift_tb.sv"]
    file_list = work / "sim.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL", f"+incdir+{work}", *map(str, sources)]) + "\n")

    plusargs = []
    for index, chain in sorted(chains.items()):
        plusargs += [f"+length{index}={chain['length']}", f"+clock{index}={chain['clock']}"]
    command = shlex.split(simulator) + ["-f", str(file_list)] + plusargs
    print("scan shift:", " ".join(shlex.quote(word) for word in command))
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    log = result.stdout + result.stderr
    (work / "sim.log").write_text(log)
    for line in log.splitlines():
        if line.startswith("scan shift:"):
            print(line)
    passed = re.search(rf"^scan shift: PASS, {CHAINS} chains$", log, re.M)
    if result.returncode != 0 or not passed:
        print("\n".join(line for line in log.splitlines()[-20:] if not line.startswith("scan shift:")))
        fail(f"simulator exit {result.returncode}, log in {work / 'sim.log'}")
    print(f"scan shift: {CHAINS} chains, lengths "
          + " ".join(str(chains[index]["length"]) for index in range(CHAINS)))


if __name__ == "__main__":
    main()
