#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

CHECK_COLUMNS = ["setup", "hold", "recovery", "removal", "width"]
DATA_CHECKS = {"setup", "hold", "setuphold"}
RESET_CHECKS = {"recovery", "removal", "recrem"}
# the reset after which no SRAM word is read before it is written again
MEMORY_RESETS = {"rst_n"}


def fail(message):
    print(f"FAIL gls_judge    {message}")
    sys.exit(2)


def read_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]+\]\s*)?([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            directions[name] = pins
    return directions


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def connections(text):
    # .PIN(net) and .BUS({msb, ..., lsb}), a bus taken apart into its bits
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)", text):
        if value.startswith("{"):
            bits = [unescape(bit) for bit in value[1:-1].split(",")]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            pins[pin] = unescape(value)
    return pins


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        for statement in text.split(";"):
            found = instance.match(statement)
            if not found or found[1] in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = found[1], unescape(found[2])
            pins = connections(found[3])
            if cell not in directions:
                continue
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if directions[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.loads[unescape(source)].append((unescape(target), "assign"))
        self.directions = directions

    def is_buffer(self, name):
        cell, _ = self.cells.get(name, (None, None))
        pins = self.directions.get(cell, {})
        return (list(pins.values()).count("input") == 1 and list(pins.values()).count("output") == 1
                and "CLK" not in pins)

    def reached(self, net, wanted_pin):
        # the cells whose wanted_pin the net reaches through buffers, inverters and delay cells
        found = set()
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if pin == wanted_pin and name in self.cells:
                    found.add(name)
                elif self.is_buffer(name):
                    cell, pins = self.cells[name]
                    todo += [out for port, out in pins.items() if self.directions[cell].get(port) == "output"]
        return found

    def registers_before(self, net):
        # the registers and ports whose outputs reach the net through logic
        found = set()
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if not driver:
                found.add(net)
                continue
            cell, pins = self.cells[driver[0]]
            inputs = [value for pin, value in pins.items() if self.directions[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "input"]
            if "CLK" in pins or not self.directions[cell] or cell not in self.directions:
                found.add(driver[0])
            else:
                todo += inputs
        return found

    def clock_gates(self):
        return [name for name, (_, pins) in self.cells.items() if "GCLK" in pins and "GATE" in pins]

    def registers_named(self, name):
        return [instance for instance in self.cells if re.fullmatch(rf"{re.escape(name)}(\$.*|\[\d+\].*)?", instance)
                and "CLK" in self.cells[instance][1]]

    def tied(self, pin_path):
        # driven by a tie cell, through buffers and inverters if any
        instance, pin = pin_path.rsplit("/", 1)
        _, pins = self.cells.get(instance, (None, {}))
        driver = self.drivers.get(pins.get(pin))
        while driver and self.is_buffer(driver[0]):
            cell, driver_pins = self.cells[driver[0]]
            net = next(value for port, value in driver_pins.items() if self.directions[cell].get(port) == "input")
            driver = self.drivers.get(net)
        if not driver:
            return False
        return "input" not in self.directions.get(self.cells[driver[0]][0], {}).values()


def exceptions_from(config, netlist):
    first_stages = {}
    reset_synchronizers = {}
    for crossing in config.get("crossing", []):
        if crossing.get("scheme") == "synchroniser":
            for source in crossing["from"]:
                registers = netlist.registers_named(source)
                if not registers:
                    fail(f"crossing source {source} matches no register of the netlist")
                stages = set()
                for register in registers:
                    stages |= netlist.reached(netlist.cells[register][1]["Q"], "D")
                if not stages or not all("stage1_q" in stage for stage in stages):
                    fail(f"crossing source {source} reaches {sorted(stages) or 'no register'}, not a synchronizer's first stage")
                for stage in stages:
                    first_stages[stage] = (source, crossing["reason"])
        elif crossing.get("scheme") == "reset" and "func" in crossing.get("modes", ["func"]):
            for port in crossing["from"]:
                stages = netlist.reached(port, "RESET_B")
                if not stages:
                    fail(f"reset port {port} reaches no reset pin through buffers alone")
                for stage in stages:
                    reset_synchronizers[stage] = (port, crossing["reason"])
    return first_stages, reset_synchronizers


class Unreset:
    # The sources of a clock gate's enable, of an SRAM's inputs and of a
    # register without a reset pin, and for a gate the registers its clock
    # reaches. Found once a cell is asked for.
    def __init__(self, netlist, macros, arrivals):
        self.netlist = netlist
        self.macros = macros
        self.reset = set().union(*(set(table) for table in arrivals.values()))
        self.found = {}

    def __call__(self, instance):
        if instance not in self.found:
            self.found[instance] = self.look(instance)
        return self.found[instance]

    def look(self, instance):
        netlist = self.netlist
        if instance not in netlist.cells or instance in self.reset:
            return None
        cell, pins = netlist.cells[instance]
        if "GCLK" in pins:
            return netlist.registers_before(pins["GATE"]), netlist.reached(pins["GCLK"], "CLK"), "clock gate"
        kind = "SRAM" if cell in self.macros else "register" if "CLK" in pins else None
        if kind is None:
            return None
        sources = set()
        for pin, net in pins.items():
            if netlist.directions[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "input" and not pin.endswith("CLK"):
                sources |= netlist.registers_before(net)
        return sources, set(), kind


def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            arrivals[row["register"]] = (row["port"], float(row["earliest_ns"]), float(row["latest_ns"]))
    if not arrivals:
        fail(f"no reset arrival in {path}")
    return arrivals


def unloads(lines):
    return {match[1]: match[2] for line in lines
            if (match := re.match(r"^scan capture: chain (\d+) on \w+, \d+ flip-flops, unload (\S+)$", line))}


def figures(lines):
    return {match[1]: match[2] for line in lines if (match := re.match(r"^FIGURE (\S+) (.*)$", line))}


def classify(violation, labels, first_stages, reset_synchronizers, arrivals, assertions, unreset):
    instance = violation["instance"]
    check = violation["check"]
    time_ns = max(violation["reference_ps"], violation["event_ps"]) / 1000.0
    # the registers are unknown until a reset first acts, so the checks count from the first assertion on
    if labels["run"] != "scan" and (not assertions or time_ns < min(min(moments) for moments in assertions.values())):
        return "before reset", "before the first reset assertion, while the registers are unknown", None
    if instance in first_stages and check in DATA_CHECKS:
        source, reason = first_stages[instance]
        return "synchronizer", f"first stage of the synchronizer on {source}: {reason}", None
    if instance in reset_synchronizers and check in RESET_CHECKS:
        port, reason = reset_synchronizers[instance]
        return "reset release", f"reset synchronizer of {port}, released asynchronously: {reason}", None
    if instance in arrivals:
        port, earliest, latest = arrivals[instance]
        period = labels["period_ns"] if port == "rst_n" else labels["pclk_period_ns"]
        before = [moment for moment in assertions.get(port, []) if moment <= time_ns]
        if before:
            asserted = before[-1]
            # the register's own reset pin falls this long after the check; below 0 it was low already
            lead = asserted + latest - time_ns
            if time_ns <= asserted + latest + period:
                return ("reset assertion", f"{port} asserted at {asserted:.3f} ns reaches this register's reset pin "
                        f"{earliest:.3f} to {latest:.3f} ns later", lead)
    # A clock gate, an SRAM or a register without a reset pin may see its
    # inputs move at the assertion, when some of the registers that feed them
    # are reset. What it then holds is as arbitrary as at power-up, which the
    # four-state reset check and the bench's resets start from. That holds
    # only where what it keeps goes with the reset: every register behind a
    # clock gate is reset by the same port or has no reset at all, and an
    # SRAM's words count only after the core reset, which marks both buffers
    # empty (specification, Resets).
    found = unreset(instance) if check in DATA_CHECKS else None
    if found:
        sources, behind, kind = found
        for port in sorted({arrivals[source][0] for source in sources if source in arrivals}):
            if kind == "clock gate" and not all(arrivals.get(register, (port,))[0] == port for register in behind):
                continue
            if kind == "SRAM" and port not in MEMORY_RESETS:
                continue
            period = labels["period_ns"] if port == "rst_n" else labels["pclk_period_ns"]
            moved = [source for source in sources if source in arrivals and arrivals[source][0] == port]
            latest = max(arrivals[source][2] for source in moved)
            before = [moment for moment in assertions.get(port, []) if moment <= time_ns]
            if before and time_ns <= before[-1] + latest + period:
                held = {"clock gate": f"of the {len(behind)} registers behind it "
                                      f"{sum(1 for register in behind if register not in arrivals)} have no reset and the "
                                      f"others are reset by {port}",
                        "SRAM": "its words are discarded, as the core reset marks both buffers empty",
                        "register": "it has no reset, so its value after the reset is as arbitrary as at power-up"}[kind]
                return ("reset assertion", f"{port} asserted at {before[-1]:.3f} ns resets {len(moved)} of the "
                        f"{len(sources)} registers that feed this {kind}, {latest:.3f} ns at the latest; {held}",
                        before[-1] + latest - time_ns)
    return None, None, None


def main():
    parser = argparse.ArgumentParser(description="Verdict and table of the timing-annotated simulation of one layout.")
    parser.add_argument("--plan", required=True, type=Path)
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--cell-models", action="append", required=True)
    parser.add_argument("--arrival", action="append", required=True, help="CORNER=CSV")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    plan = json.loads(arguments.plan.read_text())
    config = tomllib.loads(arguments.config.read_text())
    netlist = Netlist(plan["netlist"], read_directions(arguments.cell_models))
    first_stages, reset_synchronizers = exceptions_from(config, netlist)
    arrivals = {}
    for text in arguments.arrival:
        corner, _, path = text.partition("=")
        arrivals[corner] = read_arrivals(path)
    unreset = Unreset(netlist, {macro["name"] for macro in config.get("macro", [])}, arrivals)

    results = {}
    for job in plan["jobs"]:
        path = Path(job.get("output", arguments.results)) / f"{job['id']}.json"
        results[job["id"]] = json.loads(path.read_text()) if path.exists() else None

    rows = []
    failures = []
    excused = []
    annotation = {}
    for job in plan["jobs"]:
        if job["build"] == "rtl" or job["sdf"] is None:
            continue
        labels = job["labels"]
        result = results[job["id"]]
        reasons = []
        counts = Counter()
        allowed = 0
        if result is None:
            reasons.append("no result")
        else:
            reasons += result["problems"]
            reference = results.get(job["reference"])
            if result["exit"] != 0:
                reasons.append(f"exit {result['exit']}")
            passed = "BENCH PASS" if job["kind"] == "bench" else "scan capture: PASS"
            if not any(line.startswith(passed) for line in result["bench"]):
                failed = [line for line in result["bench"] if "FAIL" in line or "mismatch" in line]
                reasons.append(failed[0] if failed else f"no '{passed}'")
            if reference is None or reference["exit"] != 0:
                reasons.append(f"reference {job['reference']} missing or failed")
            elif job["kind"] == "bench":
                own, theirs = figures(result["bench"]), figures(reference["bench"])
                if own != theirs:
                    reasons.append(f"figures {own} differ from the RTL run's {theirs}")
            else:
                own, theirs = unloads(result["bench"]), unloads(reference["bench"])
                if not own or own != theirs:
                    chains = [chain for chain in sorted(set(own) | set(theirs)) if own.get(chain) != theirs.get(chain)]
                    reasons.append(f"unload differs from the zero-delay run's in chains {' '.join(chains)}")
            assertions = defaultdict(list)
            for line in result["bench"]:
                mark = re.match(r"^RESET (\w+) asserted at ([0-9.]+) ns$", line)
                if mark:
                    assertions[mark[1]].append(float(mark[2]))
            unexcused = []
            for violation in result["violations"]:
                counts[violation["check"] if violation["check"] in CHECK_COLUMNS else "other"] += 1
                rule, reason, lead = classify(violation, labels, first_stages, reset_synchronizers,
                                              arrivals[labels["corner"]], assertions, unreset)
                if rule:
                    allowed += 1
                    excused.append((job["id"], rule, violation, reason, lead))
                else:
                    unexcused.append(violation)
            for violation in unexcused[:5]:
                reasons.append(f"{violation['check']} at {violation['instance']} ({violation['cell']}) at "
                               f"{violation['time_ps'] / 1000:.3f} ns, short by {violation['short_ps']} ps")
            if len(unexcused) > 5:
                reasons.append(f"{len(unexcused) - 5} more timing check violations")
            if result["annotation"]:
                annotation.setdefault(labels["corner"], (result["annotation"], job["sdf"]["expected"]))
        cycles = ""
        if result:
            cycles = figures(result["bench"]).get("update_cycles", "")
        rows.append({"layout": labels["layout"], "grade": labels["grade"], "corner": labels["corner"],
                     "phase": f"{labels['phase']} ({labels['pclk_start_ns']:.3f} ns)" if labels["phase"] != "-" else "-",
                     "run": labels["run"], "result": "pass" if not reasons else "FAIL", "cycles": cycles,
                     **{column: counts[column] for column in CHECK_COLUMNS + ["other"]},
                     "excused": allowed, "wall_s": result["wall_s"] if result else ""})
        if reasons:
            failures.append((job["id"], reasons))

    arguments.out.mkdir(parents=True, exist_ok=True)
    columns = list(rows[0].keys()) if rows else []
    with open(arguments.out / "table.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    lines = [f".. generated by scripts/gls/judge.py from the runs of {arguments.plan.name}, bench files "
             f"{plan.get('bench_sha1', 'unknown')}", "",
             ".. list-table:: Timing-annotated simulation", "   :header-rows: 1", ""]
    for row in [dict(zip(columns, columns))] + rows:
        lines.append("   * - " + "\n     - ".join(str(row[column]) for column in columns))
    if plan["left_out"]:
        lines += ["", "Runs left out:", ""]
        lines += [f"- {name}: {reason}" for name, reason in plan["left_out"].items()]
    (arguments.out / "table.rst").write_text("\n".join(lines) + "\n")

    # exceptions, once per run, register and check
    grouped = defaultdict(lambda: {"count": 0, "leads": []})
    for job_id, rule, violation, reason, lead in excused:
        group = grouped[(job_id, rule, violation["instance"], violation["check"], reason)]
        group["count"] += 1
        if lead is not None:
            group["leads"].append(lead)
    with open(arguments.out / "exceptions.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["run", "rule", "register", "check", "count", "reset_pin_after_check_ns", "reason"])
        for (job_id, rule, instance, check, reason), group in sorted(grouped.items()):
            leads = group["leads"]
            span = f"{min(leads):.3f} to {max(leads):.3f}" if leads else ""
            writer.writerow([job_id, rule, instance, check, group["count"], span, reason])
    by_register = Counter((rule, instance, check) for (_, rule, instance, check, _), group in grouped.items())
    for (rule, instance, check), runs in sorted(by_register.items()):
        print(f"excused {rule}: {check} at {instance} in {runs} runs")

    # what the simulator did not apply, and the stand-in for the checks it left out
    for corner, (counts, expected_path) in sorted(annotation.items()):
        expected = json.loads(Path(expected_path).read_text())
        print(f"sdf {corner}: {counts['iopath_applied']} of {counts['iopath']} IOPATH, {counts['interconnect_applied']} of "
              f"{counts['interconnect']} INTERCONNECT, {counts['timingcheck_applied']} of {counts['timingcheck']} TIMINGCHECK applied")
        ports = sorted({re.sub(r"\[\d+\]$", "", port) for port in expected["port_wires_below_precision"]})
        print(f"sdf {corner}: not applied: {len(expected['port_wires_below_precision'])} INTERCONNECT to the ports "
              f"{' '.join(ports)}, each port's largest under half the bench's precision, so zero")
        for group in expected["condition_mismatches"]:
            tied = [netlist.tied(pin) for pin in group["pins"]]
            state = "every one tied to a constant" if all(tied) else f"{tied.count(False)} not tied"
            if not all(tied):
                failures.append((f"sdf {corner}", [f"{group['kind']} {group['pin']}: {state}"]))
            print(f"sdf {corner}: not applied: {group['count']} {group['kind']} on {group['cell']} {group['pin']} "
                  f"({len(group['pins'])} pins), COND {group['sdf_condition']} where the model checks on "
                  f"{group['model_condition']}; {state}")
        print(f"sdf {corner}: {counts['default_rows']} model paths at their default ("
              + ", ".join(sorted({f"{path['cell']} {' '.join(path['inputs'])}" for path in expected['missing_paths']}))
              + f"), {counts['empty']} empty delay components, {counts['infeasible']} instances whose negative limits "
              "were narrowed")

    for job_id, reasons in failures:
        print(f"FAIL gls          {job_id}: {'; '.join(reasons)}")
    checked = len(rows)
    if failures or not rows:
        print(f"FAIL gls          {plan['layout']}: {len(failures)} of {checked} runs failed")
        sys.exit(1)
    print(f"PASS gls          {plan['layout']}: {checked} runs passed with the RTL runs' figures, "
          f"{len(excused)} timing check violations excused by rule, none other; table in {arguments.out / 'table.rst'}")


if __name__ == "__main__":
    main()
