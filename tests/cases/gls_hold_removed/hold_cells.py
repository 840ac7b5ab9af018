#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "gls"))
from judge import Netlist, read_directions  # noqa: E402

ALMOST_ZERO = 0.0001

SLACK_SCRIPT = """
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {design}
read_sdf {sdf}
create_clock -name clk -period 100 [get_ports clk]
create_clock -name pclk -period 100 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk
set_case_analysis {mode} [get_ports {{scan_en test_mode}}]
puts "slack [get_property [get_pins {{{pin}}}] slack_min]"
"""


def cell_delays(sdf):
    delays = {}
    instance = None
    with open(sdf) as stream:
        for line in stream:
            named = re.match(r"\s*\(INSTANCE ?(.*)\)\s*$", line)
            if named:
                instance = named[1].replace("\\", "")
            if "(IOPATH " in line:
                values = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                delays[instance] = max(delays.get(instance, 0.0), *values)
    return delays


def main():
    parser = argparse.ArgumentParser(description="Copies of an SDF with a later capture clock on the path with the "
                                                 "most hold delay, with and without the path's hold cells.")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--cell-models", action="append", required=True)
    parser.add_argument("--control", required=True, help="SDF with the later clock and the hold cells")
    parser.add_argument("--fault", required=True, help="SDF with the later clock and the hold cells at almost 0")
    arguments = parser.parse_args()

    # the register input that a register drives through the most hold delay
    netlist = Netlist(arguments.netlist, read_directions(arguments.cell_models))
    delays = cell_delays(arguments.sdf)
    candidates = []
    for name in sorted(netlist.cells):
        pins = netlist.cells[name][1]
        if "CLK" not in pins:
            continue
        for pin in ("D", "SCD"):
            cells = []
            net = pins.get(pin)
            while net in netlist.drivers and netlist.is_buffer(netlist.drivers[net][0]):
                driver = netlist.drivers[net][0]
                cell, driver_pins = netlist.cells[driver]
                if cell.startswith("sg13g2_dlygate") or driver.startswith("hold"):
                    cells.append(driver)
                net = next(value for port, value in driver_pins.items() if netlist.directions[cell].get(port) == "input")
            source = netlist.drivers.get(net)
            if cells and source and "CLK" in netlist.cells[source[0]][1]:
                candidates.append((sum(delays.get(cell, 0.0) for cell in cells), name, pin, cells, source[0]))
    if not candidates:
        print("gls_hold_removed: no register is fed by a register through hold cells")
        sys.exit(1)
    hold_delay, register, pin, cells, source = max(candidates)
    # a scan input shifts only with scan_en and test_mode at 1
    mode = 1 if pin == "SCD" else 0

    # The layout keeps hold margin in the simulation without these cells, so the
    # capture clock is made later by the margin that they leave plus half their
    # delay: the path then holds with them and fails without them.
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SLACK_SCRIPT.format(libs=arguments.libs, netlist=arguments.netlist, design=arguments.design,
                                         sdf=arguments.sdf, pin=f"{register}/{pin}", mode=mode))
    result = subprocess.run([os.environ.get("STA_EXE", "sta"), "-no_init", "-no_splash", "-exit", script.name],
                            capture_output=True, text=True)
    os.unlink(script.name)
    found = re.search(r"^slack (-?\d+\.\d+)$", result.stdout, re.M)
    if not found:
        print(f"gls_hold_removed: no hold slack for {register}/{pin}:\n{result.stdout}{result.stderr}")
        sys.exit(1)
    slack = float(found[1])
    later = slack - hold_delay / 2.0
    if hold_delay <= 0.0 or later <= 0.0:
        print(f"gls_hold_removed: hold slack {slack} ns and hold cells of {hold_delay} ns at {register}/{pin} leave no case")
        sys.exit(1)

    for output, zeroed in ((arguments.control, False), (arguments.fault, True)):
        instance = None
        moved = 0
        with open(arguments.sdf) as source_file, open(output, "w") as stream:
            for line in source_file:
                named = re.match(r"\s*\(INSTANCE ?(.*)\)\s*$", line)
                if named:
                    instance = named[1].replace("\\", "")
                if zeroed and instance in cells and "(IOPATH " in line:
                    line = re.sub(r"-?\d+\.\d+", f"{ALMOST_ZERO:.4f}", line)
                wire = re.match(r"^(\s*\(INTERCONNECT \S+ )(\S+)( .*)$", line)
                if wire and wire[2].replace("\\", "") == f"{register}/CLK":
                    values = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value[0]) + later:.4f}", wire[3])
                    line = f"{wire[1]}{wire[2]}{values}\n"
                    moved += 1
                stream.write(line)
        if moved != 1:
            print(f"gls_hold_removed: {moved} clock wires of {register} in {arguments.sdf}")
            sys.exit(1)
    print(f"gls_hold_removed: {source} to {register}/{pin} through {' '.join(cells)} ({hold_delay:.4f} ns), hold slack "
          f"{slack:.4f} ns; the capture clock {later:.4f} ns later, with the hold cells and with them at "
          f"{ALMOST_ZERO} ns")


if __name__ == "__main__":
    main()
