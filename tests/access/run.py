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
HALVES = ["lower", "upper"]
MEMORIES = {
    "": {"cell": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "defines": []},
    "m512": {"cell": "RM_IHPSG13_1P_512x64_c2_bm_bist", "defines": ["+define+ACCESS_M512"]},
}

RECORDS = {
    "ACCESS_FRAME": r"frame=(?P<frame>\d+) number=(?P<number>\d+) state=(?P<state>\w+) front_empty=(?P<front_empty>[01]) "
                    r"beats=(?P<beats>\d+) writes=(?P<writes>\d+) readout_words=(?P<readout_words>\d+) "
                    r"first_edge=(?P<first_edge>\d+) close_edge=(?P<close_edge>\d+)",
    "ACCESS_MACRO": r"frame=(?P<frame>\d+) pair=(?P<pair>[0-3]) buffer=(?P<buffer>[AB]) update_reads=(?P<update_reads>\d+) "
                    r"update_writes=(?P<update_writes>\d+) readout_reads=(?P<readout_reads>\d+)",
    "ACCESS_HALF": r"frame=(?P<frame>\d+) pair=(?P<pair>[0-3]) buffer=(?P<buffer>[AB]) half=(?P<half>lower|upper) "
                   r"update_reads=(?P<update_reads>\d+) update_writes=(?P<update_writes>\d+) readout_reads=(?P<readout_reads>\d+)",
    "ACCESS_FLOOR": r"frame=(?P<frame>\d+) pair=(?P<pair>[0-3]) distinct=(?P<distinct>\d+) reuse=(?P<reuse>\d+) "
                    r"no_reuse=(?P<no_reuse>\d+) writes=(?P<writes>\d+) readout=(?P<readout>\d+)",
    "ACCESS_ERROR": r"kind=(?P<kind>\w+) frame=(?P<frame>\d+) edge=(?P<edge>\d+) (?P<message>.*)",
    "ACCESS_ERRORS": r"kind=(?P<kind>\w+) count=(?P<count>\d+)",
    "ACCESS_END": r"edges=(?P<edges>\d+) frames=(?P<frames>\d+) errors=(?P<errors>\d+)",
}

COLUMNS = ["frame", "bank", "macro", "role", "fetch_reads", "fetch_floor", "fetch_reuse", "fetch_no_reuse",
           "writes", "writes_needed", "readout_reads", "readout_needed", "wrong_buffer_reads"]
MACRO_COLUMNS = ["frame", "bank", "macro", "half", "role", "fetch_reads", "writes", "readout_reads", "wrong_buffer_reads"]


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
        frames.setdefault(record["frame"], {"macros": {}, "floors": {}, "halves": {}})["frame"] = record
    for record in parsed["ACCESS_MACRO"]:
        frames.setdefault(record["frame"], {"macros": {}, "floors": {}, "halves": {}})["macros"][(record["pair"], record["buffer"])] = record
    for record in parsed["ACCESS_FLOOR"]:
        frames.setdefault(record["frame"], {"macros": {}, "floors": {}, "halves": {}})["floors"][record["pair"]] = record
    for record in parsed["ACCESS_HALF"]:
        key = (record["pair"], record["buffer"], record["half"])
        frames.setdefault(record["frame"], {"macros": {}, "floors": {}, "halves": {}})["halves"][key] = record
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


# each bank's two macros against the bank's own row
def judge_halves(frames, rows, failures):
    macro_rows = []
    for row in rows:
        halves = frames[row["frame"]]["halves"]
        buffer = row["macro"][0]
        found = [halves.get((row["bank"], buffer, half)) for half in HALVES]
        if None in found:
            failures.append(("unparsed", f"frame {row['frame']} bank {row['macro']} has {len(found) - found.count(None)} "
                             "of its two macro records"))
            continue
        pair = []
        for half, record in zip(HALVES, found):
            front = row["role"] == "front"
            pair.append({"frame": row["frame"], "bank": row["bank"], "macro": f"{row['macro']}_{half}", "half": half,
                         "role": row["role"], "fetch_reads": record["update_reads"] if front else 0,
                         "writes": 0 if front else record["update_writes"],
                         "readout_reads": 0 if front else record["readout_reads"],
                         "wrong_buffer_reads": record["readout_reads"] if front else record["update_reads"]})
        for column in MACRO_COLUMNS[5:]:
            if sum(macro[column] for macro in pair) != row[column]:
                failures.append(("macro_sum", f"frame {row['frame']} bank {row['macro']}: {column} of the two macros "
                                 f"add up to {sum(macro[column] for macro in pair)}, the bank has {row[column]}"))
        macro_rows += pair
    return macro_rows


# the bank rows and the window against another run's, frame by frame
def compare_banks(rows, edges, other, failures):
    path = other / "access_counts.csv"
    if not path.is_file():
        failures.append(("bank_counts", f"no file {path} to compare with"))
        return
    with path.open() as handle:
        theirs = {(int(row["frame"]), row["macro"]): row
                  for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    ours = {(row["frame"], row["macro"]): row for row in rows}
    if sorted(theirs) != sorted(ours):
        failures.append(("bank_counts", f"{len(ours)} frame and bank rows here, {len(theirs)} in {path}, "
                         "or not the same ones"))
    differ = 0
    for key in sorted(set(ours) & set(theirs)):
        changed = [column for column in COLUMNS if str(ours[key][column]) != theirs[key].get(column)]
        if changed:
            differ += 1
            if differ <= 5:
                failures.append(("bank_counts", f"frame {key[0]} bank {key[1]}: "
                                 + ", ".join(f"{column} {ours[key][column]} against {theirs[key].get(column)}"
                                             for column in changed)))
    if differ > 5:
        failures.append(("bank_counts", f"{differ} frame and bank rows differ from {path} in all"))
    window = other / "access_window.csv"
    if not window.is_file():
        failures.append(("bank_counts", f"no file {window} to compare with"))
        return
    with window.open() as handle:
        theirs = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if len(theirs) != 1 or theirs[0].get("edges") != str(edges):
        failures.append(("bank_counts", f"the run has {edges} clock edges, {window} gives "
                         f"{', '.join(row.get('edges', '?') for row in theirs) or 'none'}"))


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


def write_rst(path, test, run, root, frames, rows, failures, seconds, status, macro_rows=None, compared=None):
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
    if macro_rows is not None:
        lines += ["", "Per macro", "---------", "",
                  "Each bank is held in two macros, the lower one with words 0 to 511 and the upper one with words "
                  "512 to 999. A bank's counts above are those of its two macros together.", ""]
        by_half = []
        for half in HALVES:
            for role in ("front", "back"):
                selected = [row for row in macro_rows if row["half"] == half and row["role"] == role]
                by_half.append([half, role] + [number(sum(row[column] for row in selected))
                                               for column in MACRO_COLUMNS[5:]])
        lines += simple_table(["macro", "role", "fetch reads", "writes", "readout reads", "wrong buffer reads"], by_half)
        lines += ["", "Per frame and macro", "-------------------", ""]
        by_macro = [[row["frame"], row["macro"], row["role"], number(row["fetch_reads"]), number(row["writes"]),
                     number(row["readout_reads"]), number(row["wrong_buffer_reads"])] for row in macro_rows]
        lines += simple_table(["frame", "macro", "role", "fetch reads", "writes", "readout reads",
                               "wrong buffer reads"], by_macro)
    lines += ["", "Result", "------", ""]
    if failures:
        lines += ["The run fails on these checks:", ""]
        lines += [f"* {kind}: {message}" for kind, message in failures]
    else:
        lines.append("Every check passes: no macro shows two accesses in one cycle, every read lies in the buffer "
                     "of its phase, all five frames are complete, and no count that the algorithm needs is zero.")
        if macro_rows is not None:
            lines[-1] += (" At no edge are both macros of a bank enabled, an unselected macro has A_WEN and A_REN "
                          "low at every edge, and the two macros' counts add up to their bank's.")
        if compared is not None:
            lines[-1] += (f" The bank rows and the number of clock edges equal those in ``{compared}``, "
                          "frame by frame.")
    path.write_text("\n".join(lines) + "\n")


def write_csv(path, rows, columns=COLUMNS):
    with path.open("w", newline="") as handle:
        handle.write("# generated by tests/access/run.py\n")
        writer = csv.DictWriter(handle, fieldnames=columns)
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
    parser.add_argument("--memory", choices=sorted(MEMORIES), default="",
                        help="m512: each bank in two 512x64 macros")
    parser.add_argument("--same-as", type=Path, help="folder of a run whose bank rows these must equal")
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
        kit / "sg13g2_sram" / "verilog" / f"{MEMORIES[arguments.memory]['cell']}.v",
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
    for stale in ("access_counts.rst", "access_counts.csv", "access_window.csv", "access_macros.csv"):
        (out / stale).unlink(missing_ok=True)
    file_list = work / "sim.f"
    lines = MEMORIES[arguments.memory]["defines"] + [f"-v {path}" for path in libraries] + design_files
    lines += [str(path) for path in BENCH]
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
    macro_rows = judge_halves(frames, rows, failures) if arguments.memory else None
    if arguments.same_as:
        compare_banks(rows, ends[0]["edges"] if len(ends) == 1 else None, arguments.same_as.resolve(), failures)
    complete = [index for index, frame in sorted(frames.items()) if "frame" in frame and frame_complete(frame["frame"])]
    if complete != list(range(1, FRAMES + 1)):
        seen = ", ".join(f"{index} {frame['frame']['state']}" for index, frame in sorted(frames.items())
                         if "frame" in frame) or "none"
        failures.append(("frames", f"{len(complete)} complete frames of {FRAMES} (seen: {seen})"))

    status = "failed" if failures else "passed"
    write_rst(out / "access_counts.rst", arguments.test, run, root, frames, rows, failures, seconds, status,
              macro_rows, arguments.same_as.resolve() if arguments.same_as else None)
    write_csv(out / "access_counts.csv", rows)
    if macro_rows is not None:
        write_csv(out / "access_macros.csv", macro_rows, MACRO_COLUMNS)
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
    if macro_rows is not None:
        for half in HALVES:
            selected = [row for row in macro_rows if row["half"] == half]
            print(f"access: {half} macros: fetch {number(sum(row['fetch_reads'] for row in selected))} reads, "
                  f"writes {number(sum(row['writes'] for row in selected))}, "
                  f"readout {number(sum(row['readout_reads'] for row in selected))}")
    print(f"{'FAIL' if failures else 'PASS'} access_counts {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
