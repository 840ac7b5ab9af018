#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "gls"))
from judge import Netlist, read_directions  # noqa: E402

# The bench's time precision. A wire delay under half of it rounds to zero,
# and the simulator then counts the entry as not applied.
PRECISION_NS = 0.001

CHECK_KINDS = "SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|NOCHANGE"
EDGE_PORT = r"\((?:posedge|negedge) [^()]+\)"
DOUBLE_CONDITION = re.compile(rf"^(\s*\((?:{CHECK_KINDS}) )\(COND (.+?) ({EDGE_PORT})\) (\(COND (.+?) {EDGE_PORT}\))(.*)$")
MODEL_CHECK = re.compile(r"\$(setuphold|setup|hold|recrem|recovery|removal)\s*\(\s*(posedge|negedge)\s+(\w+)\s*"
                         r"(?:&&&\s*(\w+))?\s*,\s*(?:posedge|negedge)?\s*(\w+)")
MODEL_PATH = re.compile(r"\(\s*(?:posedge|negedge)?\s*(\w+)\s*\*?=?\*?>")

SDF_SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<side>\w+), scope (?P<scope>\S+)\): cells (?P<matched>\d+)/(?P<cells>\d+) matched "
    r"\((?P<not_found>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); IOPATH (?P<iopath>\d+) "
    r"\((?P<iopath_applied>\d+) applied\); INTERCONNECT/PORT (?P<interconnect>\d+) \((?P<interconnect_applied>\d+) "
    r"applied, (?P<unresolved>\d+) unresolved\); TIMINGCHECK (?P<timingcheck>\d+) \((?P<timingcheck_applied>\d+) "
    r"applied\); empty selected delval components (?P<empty>\d+); negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+); NTC \(31\.9\) (?P<shifted>\d+) delayed "
    r"nets shifted on (?P<shifted_instances>\d+) instances \(max (?P<max_ticks>\d+) ticks\), (?P<offsets>\d+) check "
    r"offsets \((?P<looser>\d+) looser than their own limit from sharing\), (?P<infeasible>\d+) infeasible; coverage: "
    r"(?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated \((?P<partial>\d+) partial, "
    r"(?P<unannotated>\d+) not, (?P<default_rows>\d+) path rows at default\)$")
TCHK_SUMMARY = re.compile(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$")
TCHK_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"
NOT_APPLIED = re.compile(r"^poppy: warning: (\S+): (\d+) entries were not applied$")
SIMULATOR_LINE = re.compile(r"^(poppy: |\[sdf\] |\[tchk\] |FATAL: |\s+Time: \d+\s+Scope: |\S+:\d+: (warning|error): )")


def fail(message):
    print(f"FAIL gls          {message}")
    sys.exit(2)


def read_models(paths):
    conditions = defaultdict(dict)
    paths_of = defaultdict(set)
    for path in paths:
        text = Path(path).read_text()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            specify = re.search(r"\bspecify\b(.*?)\bendspecify\b", body, re.S)
            if not specify:
                continue
            for kind, edge, reference, condition, data in MODEL_CHECK.findall(specify[1]):
                conditions[module][(reference, data)] = condition
            paths_of[module].update(MODEL_PATH.findall(specify[1]))
    return conditions, paths_of


def parse_check(line):
    """kind, the port specifications as (condition, edge, port), and the value triples of a timing check line"""
    kind = re.match(rf"^\s*\(({CHECK_KINDS}|WIDTH|PERIOD|SKEW) ", line)
    if not kind:
        return None
    ports = []
    for condition, edge, port in re.findall(r"(?:\(COND (.+?) )?\((posedge|negedge) ([^()]+)\)", line):
        ports.append((condition or None, edge, port))
    values = [tuple(float(value) if value else None for value in triple)
              for triple in re.findall(r"\((-?[0-9.]*):(-?[0-9.]*):(-?[0-9.]*)\)", line)]
    return kind[1], ports, values


def adapt(arguments):
    # The timing checks of a Liberty sdf_cond carry the condition on both
    # events, but the kit's models state it on the clock event alone, which the
    # simulator then no longer matches. The condition is taken off the data
    # event where both name the same one.
    conditions, model_paths = read_models(arguments.model)
    netlist = Netlist(arguments.netlist, read_directions(arguments.cell_models))
    tie_state = {}

    def tied(pin):
        if pin not in tie_state:
            tie_state[pin] = bool(netlist.tied(pin))
        return tie_state[pin]

    moved = Counter()
    mismatched = defaultdict(lambda: {"count": 0, "pins": set()})
    port_wires = defaultdict(list)
    empty = 0
    iopath_inputs = defaultdict(set)
    instances_of = defaultdict(set)
    limits = {side: defaultdict(lambda: defaultdict(lambda: defaultdict(list))) for side in ("min", "max")}
    cell = instance = None
    with open(arguments.input) as source, open(arguments.output, "w") as output:
        for line in source:
            header = re.match(r'\s*\(CELLTYPE "([^"]+)"\)', line)
            if header:
                cell = header[1]
            named = re.match(r"\s*\(INSTANCE ?(.*)\)\s*$", line)
            if named:
                instance = named[1].replace("\\", "")
                instances_of[cell].add(instance)
            double = DOUBLE_CONDITION.match(line)
            if double and double[2] == double[5]:
                line = f"{double[1]}{double[3]} {double[4]}{double[6]}\n"
                moved[cell] += 1
            output.write(line)
            if "(IOPATH " in line:
                empty += line.count("()")
                iopath_inputs[(cell, instance)].add(re.search(r"\(IOPATH (?:\((?:posedge|negedge) )?([^\s()\[]+)", line)[1])
                continue
            wire = re.match(r"\s*\(INTERCONNECT (\S+) ([^\s/]+) (.*)\)\s*$", line)
            if wire and "/" in wire[1]:
                port = wire[2].replace("\\", "")
                port_wires[re.sub(r"\[\d+\]$", "", port)].append(
                    (port, max(abs(float(value)) for value in re.findall(r"-?\d+\.\d+", wire[3]))))
                continue
            check = parse_check(line)
            if not check or len(check[1]) != 2:
                continue
            kind, ((data_condition, data_edge, data), (reference_condition, _, reference)), values = check
            if cell in conditions:
                wanted = conditions[cell].get((reference, re.sub(r"\[\d+\]$", "", data)))
                if data_condition or (reference_condition and reference_condition != wanted):
                    group = mismatched[(cell, kind, re.sub(r"\[\d+\]$", "", data), reference_condition, wanted)]
                    group["count"] += 1
                    group["pins"].add(f"{instance}/{data}")
                    continue
            # Setup and recovery open the window before the reference edge, hold
            # and removal close it after. A check on a tied pin never acts, and
            # the simulator leaves it out of the delayed copies.
            if kind in ("SETUP", "RECOVERY", "HOLD", "REMOVAL") and values and not (
                    tied(f"{instance}/{data}") or tied(f"{instance}/{reference}")):
                low, _, high = values[0]
                for side, value in (("min", low if low is not None else high), ("max", high if high is not None else low)):
                    before = kind in ("SETUP", "RECOVERY")
                    key = (data, "both", reference) if re.search(r"\[\d+\]$", data) else (data, data_edge, reference)
                    window = limits[side][(cell, instance)][key]
                    window["before" if before else "after"].append(value)

    # A negative limit is met with a delayed copy of each port: a single pin
    # gets a delay for each edge, and each bit of a bus one delay for both
    # edges. Where the setup of one edge asks for more delay than the hold of
    # the other allows, the simulator narrows the negative limit. A conflict
    # under half the precision is none. A delay shared by the whole bus
    # predicted the 1024x64 macros' counts as well, but not the 512x64
    # macros' at fast, where the simulator narrowed none.
    infeasible = {side: [] for side in limits}
    for side, by_instance in limits.items():
        for key, pins in by_instance.items():
            if any(window["before"] and window["after"]
                   and max(-value for value in window["after"]) > min(window["before"]) + PRECISION_NS / 2
                   for window in pins.values()):
                infeasible[side].append(f"{key[0]} {key[1]}")

    # The wires to one output port get one delay, which rounds to zero when
    # the largest of them is under half the precision.
    small_wires = sorted(port for wires in port_wires.values() if max(value for _, value in wires) < PRECISION_NS / 2
                         for port, _ in wires)

    default_rows = 0
    missing_paths = []
    for cell, instances in instances_of.items():
        if cell not in model_paths:
            continue
        for instance in instances:
            missing = sorted(model_paths[cell] - iopath_inputs.get((cell, instance), set()))
            default_rows += len(missing)
            if missing:
                missing_paths.append({"cell": cell, "instance": instance, "inputs": missing})

    expected = {
        "moved_conditions": dict(moved),
        "port_wires_below_precision": sorted(small_wires),
        "condition_mismatches": [
            {"cell": cell, "kind": kind, "pin": pin, "sdf_condition": sdf_condition, "model_condition": model_condition,
             "count": group["count"], "pins": sorted(group["pins"])}
            for (cell, kind, pin, sdf_condition, model_condition), group in sorted(mismatched.items())],
        "empty_components": empty,
        "infeasible_instances": {side: sorted(names) for side, names in infeasible.items()},
        "default_path_rows": default_rows,
        "missing_paths": sorted(missing_paths, key=lambda path: path["instance"]),
    }
    Path(arguments.expected).write_text(json.dumps(expected, indent=1) + "\n")
    print(f"gls sdf: {Path(arguments.output).name}: condition taken off the data event in "
          + (", ".join(f"{count} checks of {cell}" for cell, count in sorted(moved.items())) or "no check")
          + f"; {sum(group['count'] for group in mismatched.values())} checks whose condition the model states otherwise,"
          f" {len(small_wires)} wires to ports whose largest is under {PRECISION_NS / 2 * 1000:.1f} ps,"
          f" {len(infeasible['min'])} and {len(infeasible['max'])} instances (min, max) with negative limits that one"
          f" delayed pin can't meet, {default_rows} model paths without an IOPATH")


def parse_annotation(line, expected):
    summary = SDF_SUMMARY.match(line)
    if not summary:
        return None, [f"SDF summary not understood: {line[:200]}"]
    counts = {key: (value if key in ("file", "side", "scope") else int(value)) for key, value in summary.groupdict().items()}
    problems = []

    def require(condition, message):
        if not condition:
            problems.append(message)

    require(counts["matched"] == counts["cells"] and counts["not_found"] == 0 and counts["mismatch"] == 0,
            f"{counts['not_found']} SDF cells not found, {counts['mismatch']} of another type")
    require(counts["parse_errors"] == 0 and counts["skipped"] == 0, f"{counts['parse_errors']} parse errors, "
            f"{counts['skipped']} skipped constructs")
    require(counts["unresolved"] == 0, f"{counts['unresolved']} wires not resolved")
    require(counts["clamped"] == 0, f"{counts['clamped']} negative delays clamped")
    require(counts["looser"] == 0, f"{counts['looser']} checks looser than their limit")
    require(counts["iopath_applied"] == counts["iopath"], f"{counts['iopath'] - counts['iopath_applied']} IOPATH not applied")
    wires = len(expected["port_wires_below_precision"])
    require(counts["interconnect"] - counts["interconnect_applied"] == wires,
            f"{counts['interconnect'] - counts['interconnect_applied']} INTERCONNECT not applied, {wires} expected")
    mismatches = sum(group["count"] for group in expected["condition_mismatches"])
    require(counts["timingcheck"] - counts["timingcheck_applied"] == mismatches,
            f"{counts['timingcheck'] - counts['timingcheck_applied']} TIMINGCHECK not applied, {mismatches} expected")
    require(counts["empty"] == expected["empty_components"],
            f"{counts['empty']} empty delay components, {expected['empty_components']} expected")
    infeasible = len(expected["infeasible_instances"][counts["side"].lower()])
    require(counts["infeasible"] == infeasible, f"{counts['infeasible']} infeasible negative limits, {infeasible} expected")
    require(counts["default_rows"] == expected["default_path_rows"],
            f"{counts['default_rows']} path rows at default, {expected['default_path_rows']} expected")
    partial = {pin.rsplit("/", 1)[0] for group in expected["condition_mismatches"] for pin in group["pins"]}
    partial |= {path["instance"] for path in expected["missing_paths"]}
    require(counts["unannotated"] == 0 and counts["partial"] == len(partial),
            f"{counts['partial']} instances partly and {counts['unannotated']} not annotated, {len(partial)} partly expected")
    return counts, problems


def parse_report(path, scope):
    rows = []
    problems = []
    if not path.exists():
        return rows, [f"no timing check report {path}"]
    lines = path.read_text().splitlines()
    if not lines or lines[0] != TCHK_HEADER:
        return rows, [f"timing check report {path} has no header"]
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or not all(re.fullmatch(r"-?\d+", fields[i]) for i in (0, 4, 5, 6, 7)):
            problems.append(f"timing check row not understood: {line[:200]}")
            continue
        instance = fields[1]
        if instance.startswith(scope + "."):
            instance = instance[len(scope) + 1:]
        rows.append({"time_ps": int(fields[0]), "instance": instance, "cell": fields[2],
                     "check": fields[3].lstrip("$"), "reference_ps": int(fields[4]), "event_ps": int(fields[5]),
                     "limit_ps": int(fields[6]), "short_ps": int(fields[7])})
    return rows, problems


def command_for(job, plan, work):
    build = plan["builds"][job["build"]]
    words = shlex.split(os.environ.get("GLS_SIM", ""))
    if not words:
        fail("GLS_SIM names no simulator command")
    words += ["--top", build["top"]]
    for library in build.get("libraries", []):
        words += ["-v", library]
    for folder in build.get("include_dirs", []):
        words.append(f"+incdir+{folder}")
    for define in build.get("defines", []):
        words.append(f"+define+{define}")
    words += build["sources"]
    sdf = job.get("sdf")
    if sdf:
        words += shlex.split(os.environ.get("GLS_TIMED", ""))
        words += ["-sdf", f"{sdf['side']}:{build['top']}.{build['instance']}={sdf['file']}",
                  "-tchk_report", str(work / "checks.tsv")]
    else:
        words += shlex.split(os.environ.get("GLS_ZERO_DELAY", ""))
    words += job["plusargs"]
    return words


def content_hash(path, known={}):
    if path not in known:
        digest = hashlib.sha1()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        known[path] = digest.hexdigest()
    return known[path]


def run_job(job, plan, out):
    out = Path(job.get("output", out))
    work = out / job["id"]
    work.mkdir(parents=True, exist_ok=True)
    result_path = out / f"{job['id']}.json"
    command = command_for(job, plan, work)
    missing = [path for path in job.get("inputs", []) if not os.path.exists(path)]
    if missing:
        fail(f"{job['id']}: {' '.join(missing)} not found")
    signature = hashlib.sha1(json.dumps([command, [content_hash(path) for path in job.get("inputs", [])]]).encode()).hexdigest()

    # A run whose command and inputs are unchanged is read again from its log
    # and report, not simulated again.
    previous = json.loads(result_path.read_text()) if result_path.exists() else {}
    if previous.get("signature") == signature and (work / "sim.log").exists():
        log = (work / "sim.log").read_text()
        status, timed_out, wall = previous["exit"], previous["timed_out"], previous["wall_s"]
    else:
        (work / "checks.tsv").unlink(missing_ok=True)
        (work / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
        start = time.time()
        timed_out = False
        try:
            completed = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=job["timeout_s"])
            log = completed.stdout + completed.stderr
            status = completed.returncode
        except subprocess.TimeoutExpired as expired:
            log = (expired.stdout or b"").decode(errors="replace") + (expired.stderr or b"").decode(errors="replace")
            status = -1
            timed_out = True
        wall = round(time.time() - start, 1)
        (work / "sim.log").write_text(log)

    result = {"id": job["id"], "exit": status, "timed_out": timed_out, "wall_s": wall, "bench": [],
              "problems": [], "violations": [], "annotation": None, "signature": signature}
    build = plan["builds"][job["build"]]
    scope = f"{build['top']}.{build['instance']}"
    reported = None
    unapplied = 0
    for line in log.splitlines():
        if SIMULATOR_LINE.match(line):
            if line.startswith("[sdf] "):
                expected = json.loads(Path(job["sdf"]["expected"]).read_text())
                result["annotation"], problems = parse_annotation(line, expected)
                result["problems"] += problems
            elif line.startswith("[tchk] "):
                summary = TCHK_SUMMARY.match(line)
                if summary:
                    reported = int(summary[1])
                else:
                    result["problems"].append(f"timing check summary not understood: {line}")
            elif line.startswith("poppy: error") or re.match(r"^\S+:\d+: error:", line):
                result["problems"].append(line)
            elif NOT_APPLIED.match(line):
                unapplied = int(NOT_APPLIED.match(line)[2])
            elif line.startswith("poppy: warning"):
                result["problems"].append(line)
        else:
            result["bench"].append(line)
    if job.get("sdf"):
        if result["annotation"] is None:
            result["problems"].append("no SDF summary in the log")
        elif unapplied != result["annotation"]["timingcheck"] - result["annotation"]["timingcheck_applied"]:
            result["problems"].append(f"the log's warning counts {unapplied} entries not applied")
        rows, problems = parse_report(work / "checks.tsv", scope)
        result["violations"] = rows
        result["problems"] += problems
        if reported is None:
            result["problems"].append("no timing check summary in the log")
        elif reported != len(rows):
            result["problems"].append(f"the log counts {reported} violations and the report lists {len(rows)}")
    if timed_out:
        result["problems"].append(f"the run passed its {job['timeout_s']} s limit")
    result_path.write_text(json.dumps(result, indent=1) + "\n")
    return result


def run(arguments):
    plan = json.loads(Path(arguments.plan).read_text())
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    jobs = [job for job in plan["jobs"] if not arguments.only or any(re.search(pattern, job["id"]) for pattern in arguments.only)]
    if not jobs:
        fail("no job to run")
    # the longest first, so that the pool ends together
    jobs.sort(key=lambda job: -job.get("weight", 1))
    started = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_job, job, plan, out): job for job in jobs}
        for future in futures:
            job = futures[future]
            result = future.result()
            state = "ok" if result["exit"] == 0 and not result["problems"] else "FAILED"
            print(f"gls run: {job['id']} exit {result['exit']}, {result['wall_s']} s, "
                  f"{len(result['violations'])} violations, {len(result['problems'])} problems: {state}", flush=True)
    print(f"gls run: {len(jobs)} runs in {time.time() - started:.0f} s with {arguments.jobs} at a time")


def main():
    parser = argparse.ArgumentParser(description="Timing-annotated simulation runs.")
    commands = parser.add_subparsers(dest="command", required=True)
    sdf = commands.add_parser("sdf", help="the simulator's copy of an SDF, with what it can't apply")
    sdf.add_argument("--input", required=True)
    sdf.add_argument("--output", required=True)
    sdf.add_argument("--expected", required=True)
    sdf.add_argument("--model", action="append", default=[])
    sdf.add_argument("--netlist", required=True)
    sdf.add_argument("--cell-models", action="append", required=True)
    runs = commands.add_parser("run", help="the runs of a plan")
    runs.add_argument("--plan", required=True)
    runs.add_argument("--out", required=True)
    runs.add_argument("--jobs", type=int, default=8)
    runs.add_argument("--only", action="append", default=[])
    arguments = parser.parse_args()
    if arguments.command == "sdf":
        adapt(arguments)
    else:
        run(arguments)


if __name__ == "__main__":
    main()
