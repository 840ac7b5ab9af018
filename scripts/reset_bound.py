#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["kind", "name", "port", "reset_pin_ns", "output_ns", "output_pin"]
NAME = "reset_bound"


def fail(message):
    print(f"FAIL {NAME:<12} {message}")
    sys.exit(1)


def pair(text, what):
    key, _, value = text.partition("=")
    if not key or not value:
        fail(f"{what} '{text}' is not NAME=VALUE")
    return key, value


def period(text, what):
    try:
        value = float(text)
    except ValueError:
        value = 0.0
    if value <= 0.0:
        fail(f"{what} has no period ('{text}')")
    return value


def arrival(text, row, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed arrival '{text}' in row {row}")


def read_arrivals(path, ports):
    # registers and output ports reached, by reset port
    if not path.is_file():
        fail(f"no arrival table {path}")
    registers = {port: {} for port in ports}
    outputs = {port: {} for port in ports}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            where = f"{path} line {number}"
            if len(row) != len(COLUMNS):
                fail(f"{where}: unparsed row {row}")
            kind, name, port, reset_pin, output, output_pin = row
            if port not in ports:
                fail(f"{where}: reset port {port} is not among {' '.join(ports)}")
            if kind == "register":
                table = registers[port]
                entry = (arrival(reset_pin, row, where), arrival(output, row, where) if output else None, output_pin)
            elif kind == "port":
                table = outputs[port]
                entry = arrival(output, row, where)
            else:
                fail(f"{where}: unparsed row {row}")
            if name in table:
                fail(f"{where}: {kind} {name} appears twice for {port}")
            table[name] = entry
    return registers, outputs


def main():
    parser = argparse.ArgumentParser(description="Judge the assertion of each reset port against the period of its clock.")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--arrivals", action="append", required=True, help="CORNER=CSV of flow/reset_bound.tcl")
    parser.add_argument("--grade", action="append", required=True, help="GRADE=PERIOD of clk in ns")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=PERIOD in ns of a clock that no grade changes")
    parser.add_argument("--port", action="append", required=True, help="PORT=CLOCK:OUTPUT,... with the outputs it must reach")
    parser.add_argument("--listed-fraction", type=float, default=1.0,
                        help="part of the period within which each listed output port must fall")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    if not 0.0 < arguments.listed_fraction <= 1.0:
        fail(f"listed fraction {arguments.listed_fraction} is not in (0, 1]")

    grades = {}
    for text in arguments.grade:
        grade, value = pair(text, "grade")
        grades[grade] = period(value, f"grade {grade}")
    fixed = {}
    for text in arguments.period:
        clock, value = pair(text, "period")
        fixed[clock] = period(value, f"clock {clock}")
    ports = {}
    for text in arguments.port:
        port, value = pair(text, "port")
        clock, _, listed = value.partition(":")
        if clock != "clk" and clock not in fixed:
            fail(f"no period for {clock}, the clock of {port}")
        ports[port] = (clock, [name for name in listed.split(",") if name])

    failures = []
    table = []
    for text in arguments.arrivals:
        corner, path = pair(text, "arrivals")
        registers, outputs = read_arrivals(Path(path), ports)
        for port, (clock, listed) in ports.items():
            where = f"{arguments.layout} {corner} {port}"
            reached = registers[port]
            if not reached:
                failures.append(f"{where}: clears no register")
                continue
            unreached = [name for name, (_, output, _) in reached.items() if output is None]
            for name in unreached[:10]:
                failures.append(f"{where}: reaches the reset pin of {name} and not its output")
            if len(unreached) > 10:
                failures.append(f"{where}: {len(unreached) - 10} more registers whose output it does not reach")
            # a clear arc of 0 ns is a delay that the SDF lacks, not a fast register
            flat = sorted(name for name, (at_pin, output, _) in reached.items() if output is not None and output <= at_pin)
            if flat:
                failures.append(f"{where}: {len(flat)} of {len(reached)} registers take no time from reset pin to "
                                f"output, so the SDF lacks their clear arcs ({', '.join(flat[:3])}"
                                f"{', ...' if len(flat) > 3 else ''})")
            for name in listed:
                if name not in outputs[port]:
                    failures.append(f"{where}: does not reach output port {name}")

            ends = [(output, pin) for _, output, pin in reached.values() if output is not None]
            ends += [(value, f"port {name}") for name, value in outputs[port].items()]
            if not ends:
                failures.append(f"{where}: reaches no register output and no output port")
                continue
            worst, worst_at = max(ends)
            shown = [(name, outputs[port][name]) for name in listed if name in outputs[port]]
            for grade, clk_period in grades.items():
                bound = clk_period if clock == "clk" else fixed[clock]
                print(f"{NAME:<12} {arguments.layout} {corner} {grade} {port}: {len(reached)} registers, "
                      f"{len(outputs[port])} output ports, worst {worst:.3f} ns at {worst_at}, bound {bound:.3f} ns, "
                      f"margin {bound - worst:.3f} ns; " + ", ".join(f"{name} {value:.3f} ns" for name, value in shown))
                table.append([arguments.layout, corner, grade, port, clock, f"{bound:.3f}", len(reached),
                              len(outputs[port]), f"{worst:.3f}", worst_at, f"{bound - worst:.3f}",
                              " ".join(f"{name}={value:.3f}" for name, value in shown)])
                late = sorted((value, at) for value, at in ends if value > bound)
                # the listed outputs must fall before the clock edge after an assertion at the opposite edge
                listed_bound = bound * arguments.listed_fraction
                for name, value in shown:
                    if value > listed_bound:
                        failures.append(f"{where} {grade}: port {name} at {value:.3f} ns, {value - listed_bound:.3f} "
                                        f"ns past {listed_bound:.3f} ns, {arguments.listed_fraction:g} of the period")
                for value, at in late[::-1][:10]:
                    failures.append(f"{where} {grade}: {at} at {value:.3f} ns, {value - bound:.3f} ns past "
                                    f"the {bound:.3f} ns bound")
                if len(late) > 10:
                    failures.append(f"{where} {grade}: {len(late) - 10} more registers or ports past the bound")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["layout", "corner", "grade", "port", "clock", "bound_ns", "registers", "output_ports",
                         "worst_ns", "worst_at", "margin_ns", "listed_outputs_ns"])
        writer.writerows(table)

    for failure in failures:
        print(f"FAIL {NAME:<12} {failure}")
    if failures:
        fail(f"{arguments.layout}: {len(failures)} finding{'s' if len(failures) > 1 else ''} above, table in {arguments.out}")
    print(f"PASS {NAME:<12} {arguments.layout}: the assertion of {' and '.join(ports)} reaches every register output "
          f"and output port within one period of its clock, and each listed output within "
          f"{arguments.listed_fraction:g} of it, at {len(arguments.arrivals)} corners and "
          f"{len(grades)} grades, table in {arguments.out}")


if __name__ == "__main__":
    main()
