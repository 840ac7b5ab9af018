#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BENCH = [ROOT / "model" / "region_model.sv", ROOT / "tb" / "region_stabilizer_tb.sv", HERE / "access_monitor.sv"]
PERIOD = "+period_ns=9.708"
FRAMES = 5
MAP_WORDS = 4000
BANKS = 4
BUFFERS = "AB"

RECORDS = {
    "ACCESS_FRAME": r"frame=(?P<frame>\d+) number=(?P<number>\d+) state=(?P<state>\w+) front_empty=(?P<front_empty>[01]) "
                    r"beats=(?P<beats>\d+) writes=(?P<writes>\d+) readout_words=(?P<readout_words>\d+) "
                    r"first_edge=(?P<first_edge>\d+) close_edge=(?P<close_edge>\d+)",
    "ACCESS_MACRO": r"frame=(?P<frame>\d+) pair=(?P<pair>[0-3]) buffer=(?P<buffer>[AB]) update_reads=(?P<update_reads>\d+) "
                    r"update_writes=(?P<update_writes>\d+) readout_reads=(?P<readout_reads>\d+)",
    "ACCESS_FLOOR": r"frame=(?P<frame>\d+) pair=(?P<pair>[0-3]) distinct=(?P<distinct>\d+) reuse=(?P<reuse>\d+) "
                    r"no_reuse=(?P<no_reuse>\d+) writes=(?P<writes>\d+) readout=(?P<readout>\d+)",
    "ACCESS_ERROR": r"kind=(?P<kind>\w+) frame=(?P<frame>\d+) edge=(?P<edge>\d+) (?P<message>.*)",
    "ACCESS_ERRORS": r"kind=(?P<kind>\w+) count=(?P<count>\d+)",
    "ACCESS_END": r"edges=(?P<edges>\d+) frames=(?P<frames>\d+) errors=(?P<errors>\d+)",
}

COLUMNS = ["frame", "bank", "macro", "role", "fetch_reads", "fetch_floor", "fetch_reuse", "fetch_no_reuse",
           "writes", "writes_needed", "readout_reads", "readout_needed", "wrong_buffer_reads"]


def cannot(message):
    print(f"FAIL access_counts {message}")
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
            cannot(f"{path}, listed in {file_list}, not found")
        sources.append(str(path))
    if not sources:
        cannot(f"{file_list} lists no source")
    return sources


def parse(log):
    parsed = {kind: [] for kind in RECORDS}
    unparsed = []
    for line in log.splitlines():
        if not line.startswith("ACCESS_"):
            continue
        kind, _, rest = line.partition(" ")
        match = re.fullmatch(RECORDS[kind], rest) if kind in RECORDS else None
        if not match:
            unparsed.append(line)
            continue
        parsed[kind].append({key: (int(value) if value.isdigit() else value) for key, value in match.groupdict().items()})
    return parsed, unparsed


def frame_records(parsed):
    frames = {}
    for record in parsed["ACCESS_FRAME"]:
        frames.setdefault(record["frame"], {"macros": {}, "floors": {}})["frame"] = record
    for record in parsed["ACCESS_MACRO"]:
        frames.setdefault(record["frame"], {"macros": {}, "floors": {}})["macros"][(record["pair"], record["buffer"])] = record
    for record in parsed["ACCESS_FLOOR"]:
        frames.setdefault(record["frame"], {"macros": {}, "floors": {}})["floors"][record["pair"]] = record
    return frames


def judge(frames, failures):
    rows = []
    for number, frame in sorted(frames.items()):
        macros = frame["macros"]
        floors = frame["floors"]
        if "frame" not in frame or len(macros) != 2 * BANKS or len(floors) != BANKS:
            failures.append(("unparsed", f"frame {number} has {len(macros)} macro and {len(floors)} floor records"))
            continue

        # the back buffer is the one the update writes
        written = {buffer for (pair, buffer), record in macros.items() if record["update_writes"]}
        if len(written) > 1:
            failures.append(("wrong_buffer", f"frame {number}: the update writes both buffers"))
        if len(written) != 1:
            continue
        back = written.pop()
        front = BUFFERS[1 - BUFFERS.index(back)]

        for bank in range(BANKS):
            floor = floors[bank]
            fetch = macros[(bank, front)]
            target = macros[(bank, back)]
            if target["update_reads"] or fetch["readout_reads"]:
                failures.append(("wrong_buffer", f"frame {number} bank {bank}: {target['update_reads']} reads of {back}{bank} "
                                 f"while the update writes it, {fetch['readout_reads']} readout reads of {front}{bank}"))
            front_row = {"frame": number, "bank": bank, "macro": f"{front}{bank}", "role": "front",
                         "fetch_reads": fetch["update_reads"], "fetch_floor": floor["distinct"],
                         "fetch_reuse": floor["reuse"], "fetch_no_reuse": floor["no_reuse"],
                         "writes": 0, "writes_needed": 0, "readout_reads": 0, "readout_needed": 0,
                         "wrong_buffer_reads": fetch["readout_reads"]}
            back_row = {"frame": number, "bank": bank, "macro": f"{back}{bank}", "role": "back",
                        "fetch_reads": 0, "fetch_floor": 0, "fetch_reuse": 0, "fetch_no_reuse": 0,
                        "writes": target["update_writes"], "writes_needed": floor["writes"],
                        "readout_reads": target["readout_reads"], "readout_needed": floor["readout"],
                        "wrong_buffer_reads": target["update_reads"]}
            rows += [front_row, back_row]

            # a count that the algorithm needs must not be zero where that phase ran to its end
            checks = []
            if update_written(frame["frame"]):
                checks += [(front_row, "fetch", "fetch_reads", "fetch_floor"),
                           (back_row, "write", "writes", "writes_needed")]
            if frame_complete(frame["frame"]):
                checks.append((back_row, "readout", "readout_reads", "readout_needed"))
            for row, kind, measured, needed in checks:
                if row[needed] and not row[measured]:
                    failures.append(("zero_count", f"frame {number} bank {bank}: no {kind} access on {row['macro']}, "
                                     f"where the algorithm needs {row[needed]}"))
    return rows


def update_written(record):
    return record["state"] == "written" and record["beats"] == MAP_WORDS and record["writes"] == MAP_WORDS


def frame_complete(record):
    return update_written(record) and record["readout_words"] == MAP_WORDS


def totals(rows, frame=None):
    keys = COLUMNS[4:]
    selected = [row for row in rows if frame is None or row["frame"] == frame]
    return {key: sum(row[key] for row in selected) for key in keys}


def number(value):
    return f"{value:,}"


def simple_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


def write_rst(path, test, run, root, frames, rows, failures, seconds, status):
    fronts = {}
    for row in rows:
        if row["role"] == "front":
            fronts[row["frame"]] = row["macro"][0]
    by_frame = []
    for index in sorted(frames):
        sums = totals(rows, index)
        by_frame.append([index, fronts.get(index, "?"), number(sums["fetch_reads"]), number(sums["fetch_floor"]),
                         number(sums["fetch_reuse"]), number(sums["fetch_no_reuse"]), number(sums["writes"]),
                         number(sums["writes_needed"]), number(sums["readout_reads"]), number(sums["readout_needed"])])
    sums = totals(rows)
    by_frame.append(["all", "", number(sums["fetch_reads"]), number(sums["fetch_floor"]), number(sums["fetch_reuse"]),
                     number(sums["fetch_no_reuse"]), number(sums["writes"]), number(sums["writes_needed"]),
                     number(sums["readout_reads"]), number(sums["readout_needed"])])

    by_bank = []
    for index in sorted(frames):
        for bank in range(BANKS):
            pair = [row for row in rows if row["frame"] == index and row["bank"] == bank]
            if len(pair) != 2:
                continue
            front, back = pair
            by_bank.append([index, bank, front["macro"], number(front["fetch_reads"]), number(front["fetch_floor"]),
                            number(front["fetch_reuse"]), number(front["fetch_no_reuse"]), back["macro"],
                            number(back["writes"]), number(back["writes_needed"]), number(back["readout_reads"]),
                            number(back["readout_needed"])])

    lines = [
        ".. generated by tests/access/run.py",
        "",
        f"SRAM accesses of the {test} run",
        "=" * len(f"SRAM accesses of the {test} run"),
        "",
        f"The testbench's run ({' '.join(run)}) was simulated on the RTL in ``{root}`` in {seconds:.1f} s "
        f"and {status}. Accesses are counted at each macro's A_MEN, A_WEN and A_REN pins at the clock edge. "
        "Reads during an update are fetch reads, and reads between an update's last write and the next "
        "update's first mask beat are readout reads. The fetch figures besides the measured reads are computed "
        "from the accepted mask beats and their vectors, and are zero while the front buffer is empty.",
        "",
        "Per frame",
        "---------",
        "",
    ]
    lines += simple_table(["frame", "front", "fetch reads", "floor", "with reuse", "no reuse", "writes", "needed",
                           "readout reads", "needed"], by_frame)
    lines += ["", "Per frame and bank", "------------------", ""]
    lines += simple_table(["frame", "bank", "front", "fetch reads", "floor", "with reuse", "no reuse", "back",
                           "writes", "needed", "readout reads", "needed"], by_bank)
    lines += ["", "Result", "------", ""]
    if failures:
        lines += ["The run fails on these checks:", ""]
        lines += [f"* {kind}: {message}" for kind, message in failures]
    else:
        lines.append("Every check passes: no macro shows two accesses in one cycle, every read lies in the buffer "
                     "of its phase, all five frames are complete, and no count that the algorithm needs is zero.")
    path.write_text("\n".join(lines) + "\n")


def write_csv(path, rows):
    with path.open("w", newline="") as handle:
        handle.write("# generated by tests/access/run.py\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)


# every clock edge from time 0 to the bench's end, reset included
def write_window(path, test, edges, status):
    period_ns = float(PERIOD.partition("=")[2])
    with path.open("w") as handle:
        handle.write("# generated by tests/access/run.py\n")
        handle.write("test,period_ns,edges,window_ns,status\n")
        handle.write(f"{test},{period_ns:g},{edges},{edges * period_ns:.3f},{status}\n")


def main():
    parser = argparse.ArgumentParser(description="SRAM accesses of a bench run against the algorithm's floor.")
    parser.add_argument("--rtl-list", type=Path, required=True, help="RTL file list, paths relative to --root")
    parser.add_argument("--root", type=Path, default=ROOT, help="where the listed RTL paths start")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--test", default="workload", help="the testbench's run")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    simulator = os.environ.get("ACCESS_SIM", "").strip()
    if not simulator:
        cannot("ACCESS_SIM names no simulator command")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        cannot("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    libraries = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    ]
    for path in libraries + BENCH:
        if not path.is_file():
            cannot(f"{path} not found")
    if not arguments.rtl_list.is_file():
        cannot(f"{arguments.rtl_list} not found")
    root = arguments.root.resolve()
    design_files = rtl_sources(arguments.rtl_list, root)

    out = arguments.out.resolve()
    work = out / "sim"
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("access_counts.rst", "access_counts.csv", "access_window.csv"):
        (out / stale).unlink(missing_ok=True)
    file_list = work / "sim.f"
    lines = [f"-v {path}" for path in libraries] + design_files + [str(path) for path in BENCH]
    file_list.write_text("\n".join(lines) + "\n")

    run = [f"+test={arguments.test}", PERIOD]
    command = shlex.split(simulator) + ["-f", str(file_list)] + run
    print("access: " + " ".join(shlex.quote(word) for word in command))
    began = time.monotonic()
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        cannot(f"the simulation ran past {arguments.timeout} s")
    seconds = time.monotonic() - began
    log = result.stdout + result.stderr
    (work / "sim.log").write_text(log)

    failures = []
    bench = re.search(r"^BENCH (PASS|FAIL).*$", log, re.M)
    if result.returncode != 0 or not bench or bench[1] != "PASS":
        first = bench[0] if bench else "no bench result"
        failures.append(("run", f"simulator exit {result.returncode}, {first}"))

    parsed, unparsed = parse(log)
    for line in unparsed:
        failures.append(("unparsed", line))
    ends = parsed["ACCESS_END"]
    if len(ends) != 1:
        failures.append(("monitor", f"{len(ends)} end records, the monitor did not finish"))
    for record in parsed["ACCESS_ERRORS"]:
        first = next((error for error in parsed["ACCESS_ERROR"] if error["kind"] == record["kind"]), None)
        detail = f", first at edge {first['edge']} in frame {first['frame']}: {first['message']}" if first else ""
        failures.append((record["kind"], f"{record['count']} times{detail}"))

    frames = frame_records(parsed)
    rows = judge(frames, failures)
    complete = [index for index, frame in sorted(frames.items()) if "frame" in frame and frame_complete(frame["frame"])]
    if complete != list(range(1, FRAMES + 1)):
        seen = ", ".join(f"{index} {frame['frame']['state']}" for index, frame in sorted(frames.items())
                         if "frame" in frame) or "none"
        failures.append(("frames", f"{len(complete)} complete frames of {FRAMES} (seen: {seen})"))

    status = "failed" if failures else "passed"
    write_rst(out / "access_counts.rst", arguments.test, run, root, frames, rows, failures, seconds, status)
    write_csv(out / "access_counts.csv", rows)
    if len(ends) == 1:
        write_window(out / "access_window.csv", arguments.test, ends[0]["edges"], status)

    for kind, message in failures:
        print(f"FAIL {kind} {message}")
    sums = totals(rows)
    summary = (f"{len(complete)} of {FRAMES} frames complete in {seconds:.1f} s, fetch {number(sums['fetch_reads'])} reads against a floor of "
               f"{number(sums['fetch_floor'])} ({number(sums['fetch_reuse'])} with reuse of the last address, "
               f"{number(sums['fetch_no_reuse'])} without), writes {number(sums['writes'])} of "
               f"{number(sums['writes_needed'])}, readout {number(sums['readout_reads'])} of "
               f"{number(sums['readout_needed'])}, table in {out / 'access_counts.rst'}")
    print(f"{'FAIL' if failures else 'PASS'} access_counts {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
