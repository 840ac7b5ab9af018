#!/usr/bin/env python3
import argparse
import csv
import itertools
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown
from power_breakdown import GROUPS, table

CLOCK_PIN = "A_CLK"
CLOCK_PORT = "clk"
ACCESS_STATES = {
    "read": {"A_MEN": 1, "A_WEN": 0, "A_REN": 1},
    "write": {"A_MEN": 1, "A_WEN": 1, "A_REN": 0},
}
KINDS = [
    ("fetch_reads", "fetch read", "read"),
    ("writes", "write", "write"),
    ("readout_reads", "readout read", "read"),
    ("wrong_buffer_reads", "read of the wrong buffer", "read"),
]
COUNT_COLUMNS = ["frame", "bank", "macro", "role"] + [column for column, _, _ in KINDS]
MACRO_COLUMNS = ["frame", "bank", "macro", "half", "role"] + [column for column, _, _ in KINDS]
WINDOW_COLUMNS = ["test", "period_ns", "edges", "window_ns", "status"]
TOLERANCE = 0.001
WINDOW_TOLERANCE = 0.01


def fail(message):
    sys.exit(f"access_power: {message}")


# liberty

class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'[ \t\r\f]*(?:(/\*.*?\*/)|(\\\r?\n)|(\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])'
                   r'|((?:[^\s(){}:;,"\\\[]|\[[^\]\n]*\])+))', re.S)


def tokens(text, path):
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
            return
        comment, joined, newline, string, mark, word = match.groups()
        start = line
        line += match[0].count("\n")
        position = match.end()
        if newline:
            yield ("newline", "\n", start)
        elif string is not None:
            yield ("word", string[1:-1], start)
        elif mark:
            yield ("mark", mark, start)
        elif word:
            yield ("word", word, start)


def parse_liberty(path):
    stream = list(tokens(path.read_text(), path))
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and index < len(stream) and stream[index][0] == "newline":
            index += 1
        return stream[index] if index < len(stream) else ("end", "", stream[-1][2] if stream else 0)

    def take(skip_newlines=True):
        nonlocal index
        token = peek(skip_newlines)
        if token[0] == "end":
            fail(f"{path}: the file ends inside a group")
        index += 1
        return token

    def expect(mark):
        token = take()
        if token[:2] != ("mark", mark):
            fail(f"{path}:{token[2]}: '{mark}' expected, found '{token[1]}'")

    def arguments():
        names = []
        while peek()[:2] != ("mark", ")"):
            token = take()
            if token[0] == "word":
                names.append(token[1])
            elif token[1] != ",":
                fail(f"{path}:{token[2]}: '{token[1]}' in a list of values")
        expect(")")
        return names

    def body(group):
        while True:
            kind, value, line = take()
            if (kind, value) == ("mark", "}"):
                return
            if kind != "word":
                fail(f"{path}:{line}: a statement starts with '{value}'")
            name = value
            following = take()
            if following[:2] == ("mark", ":"):
                words = []
                while True:
                    token = peek(skip_newlines=False)
                    if token[0] in ("newline", "end") or token[:2] in (("mark", ";"), ("mark", "}")):
                        break
                    take(skip_newlines=False)
                    words.append(token[1])
                if peek(skip_newlines=False)[:2] == ("mark", ";"):
                    take()
                if not words:
                    fail(f"{path}:{line}: attribute {name} has no value")
                group.attributes[name] = " ".join(words)
            elif following[:2] == ("mark", "("):
                names = arguments()
                if peek()[:2] == ("mark", "{"):
                    take()
                    child = Group(name, names, line)
                    group.groups.append(child)
                    body(child)
                else:
                    if peek(skip_newlines=False)[:2] == ("mark", ";"):
                        take()
                    group.attributes.setdefault(name, names)
            else:
                fail(f"{path}:{line}: '{following[1]}' after {name}")

    kind, value, line = take()
    if value != "library":
        fail(f"{path}:{line}: the file does not start with a library group")
    expect("(")
    library = Group("library", arguments(), line)
    expect("{")
    body(library)
    if peek()[0] != "end":
        fail(f"{path}:{peek()[2]}: text after the library group")
    return library


# when conditions, each pin weighed independently at its static probability as the power check does
def parse_condition(text, where):
    words = re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]]*|[!&|()*+']|\S", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = single()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, single())
        return node

    def single():
        word = peek()
        if word == "!":
            take()
            return ("not", single())
        if word == "(":
            take()
            node = either()
            if take() != ")":
                fail(f"{where}: unbalanced condition '{text}'")
            return node
        if word and re.fullmatch(r"[A-Za-z_][A-Za-z_0-9\[\]]*", word):
            take()
            return ("pin", word)
        fail(f"{where}: cannot read the condition '{text}'")

    node = either()
    if peek() is not None:
        fail(f"{where}: cannot read the condition '{text}'")
    return node


def condition_pins(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(condition_pins(child) for child in node[1:]))


def holds(node, values):
    if node[0] == "pin":
        return bool(values[node[1]])
    if node[0] == "not":
        return not holds(node[1], values)
    if node[0] == "and":
        return holds(node[1], values) and holds(node[2], values)
    return holds(node[1], values) or holds(node[2], values)


def probability(node, duty):
    pins = sorted(condition_pins(node))
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(pins)):
        state = dict(zip(pins, values))
        if holds(node, state):
            weight = 1.0
            for pin, value in state.items():
                weight *= duty[pin] if value else 1.0 - duty[pin]
            total += weight
    return total


def scalar(group, kind, where):
    tables = group.find(kind)
    if not tables:
        return 0.0
    if len(tables) > 1 or tables[0].names not in ([], ["scalar"]):
        fail(f"{where}: {kind} is a table, not one value")
    values = tables[0].attributes.get("values")
    try:
        return float(values[0])
    except (TypeError, IndexError, ValueError):
        fail(f"{where}: {kind} has no value")


def power_entries(group, where):
    entries = []
    for entry in group.find("internal_power"):
        place = f"{where}, internal_power at line {entry.line}"
        condition = entry.attributes.get("when")
        node = parse_condition(condition, place) if condition else None
        entries.append((node, condition or "always", scalar(entry, "rise_power", place),
                        scalar(entry, "fall_power", place)))
    return entries


def pin_groups(cell):
    # bus(A_ADDR) and pin(A_ADDR[9:0]) inside it both apply to A_ADDR[3]
    found = []

    def visit(group):
        for child in group.groups:
            if child.kind == "bus":
                found.append((child.names[0], None, child))
                visit(child)
            elif child.kind == "pin":
                for name in child.names:
                    match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", name)
                    if not match:
                        fail(f"pin {name} of {cell.names[0]} cannot be read")
                    base, high, low = match.groups()
                    bits = None
                    if high is not None:
                        low = high if low is None else low
                        bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    found.append((base, bits, child))

    visit(cell)
    return found


def macro_energies(path, macro_cell):
    library = parse_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.names == [macro_cell]]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells named {macro_cell}")
    cell = cells[0]
    groups = pin_groups(cell)

    clocks = [group for base, bits, group in groups if base == CLOCK_PIN and bits is None and group.kind == "pin"]
    if len(clocks) != 1:
        fail(f"{path}: {macro_cell} has {len(clocks)} pins named {CLOCK_PIN}")
    clock_entries = power_entries(clocks[0], f"{path}:{clocks[0].line}: pin {CLOCK_PIN}")
    energies = {}
    for access, state in ACCESS_STATES.items():
        matching = [(rise + fall, text) for node, text, rise, fall in clock_entries
                    if node is None or holds(node, {pin: state.get(pin, 0) for pin in condition_pins(node)})]
        wanted = " & ".join(("" if value else "!") + pin for pin, value in state.items())
        if len(matching) != 1:
            fail(f"{path}: pin {CLOCK_PIN} of {macro_cell} has {len(matching)} internal_power entries "
                 f"for a {access} ({wanted}), so its {access} energy is missing or ambiguous")
        energies[access] = matching[0]

    leakage = cell.attributes.get("cell_leakage_power")
    unit = library.attributes.get("leakage_power_unit", "")
    scale = {"1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0, "1pW": 1e-9}.get(unit)
    if leakage is None:
        fail(f"{path}: {macro_cell} has no cell_leakage_power")
    if scale is None:
        fail(f"{path}: leakage_power_unit '{unit}' is not one of 1pW, 1nW, 1uW, 1mW")
    try:
        leakage_mw = float(leakage) * scale
    except ValueError:
        fail(f"{path}: cell_leakage_power '{leakage}' is no number")
    energy_unit = library.attributes.get("capacitive_load_unit")
    if energy_unit != ["1", "pf"] or library.attributes.get("voltage_unit") != "1V":
        fail(f"{path}: internal energies are not in pJ (capacitive_load_unit {energy_unit}, "
             f"voltage_unit {library.attributes.get('voltage_unit')})")

    pins = {}
    for base, bits, group in groups:
        entries = power_entries(group, f"{path}:{group.line}: {group.kind} {group.names[0]}")
        if entries:
            pins.setdefault(base, []).append((bits, entries))
    return energies, leakage_mw, pins


# inputs

# the macro is the cell with the clock pin CLOCK_PIN among the Liberty files that the power check read
def macro_of_run(run):
    script = run / "power" / "power.tcl"
    if not script.is_file():
        fail(f"no file {script}, so the power check's Liberty files are unknown")
    match = re.search(r"^set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]\s*$", script.read_text(), re.M)
    if not match:
        fail(f"{script} has no line 'set ::so::libs [list ...]'")
    libraries = [Path(path) for path in re.findall(r"\"([^\"]*)\"", match[1])]
    cell_line = re.compile(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
    clock_line = re.compile(rf"\s*pin\s*\(\s*\"?{CLOCK_PIN}\"?\s*\)")
    found = set()
    for path in libraries:
        if not path.is_file():
            fail(f"{path}, which the power check read, is missing")
        cell = None
        with open(path, errors="replace") as stream:
            for line in stream:
                match = cell_line.match(line)
                if match:
                    cell = match[1]
                elif cell and clock_line.match(line):
                    found.add((path, cell))
    if len(found) != 1:
        named = ", ".join(f"{cell} in {path}" for path, cell in sorted(found)) or "none"
        fail(f"{len(found)} cells of the power check's Liberty files have a pin {CLOCK_PIN} ({named}), "
             "so the macro is not known")
    return found.pop()


def liberty_of_run(run):
    return macro_of_run(run)[0]


def read_csv(path, columns):
    if not path.is_file():
        fail(f"no file {path}")
    lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines:
        fail(f"{path} is empty")
    header = lines[0][1].split(",")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path}:{lines[0][0]}: no column {', '.join(missing)}")
    rows = []
    for number, line in lines[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where {len(header)} are expected")
        row = dict(zip(header, fields))
        for column in columns:
            if row[column] == "":
                fail(f"{path}:{number}: {column} is empty")
        rows.append((number, row))
    return rows


def number(path, line, column, text, kind=float):
    try:
        return kind(text)
    except ValueError:
        fail(f"{path}:{line}: {column} '{text}' is no number")


def read_counts(folder):
    path = folder / "access_counts.csv"
    rows = read_csv(path, COUNT_COLUMNS)
    counts = {column: 0 for column, _, _ in KINDS}
    seen = set()
    for line, row in rows:
        frame = number(path, line, "frame", row["frame"], int)
        key = (frame, row["macro"])
        if key in seen:
            fail(f"{path}:{line}: frame {frame} macro {row['macro']} appears twice")
        seen.add(key)
        for column, _, _ in KINDS:
            value = number(path, line, column, row[column], int)
            if value < 0:
                fail(f"{path}:{line}: {column} is negative")
            counts[column] += value

    # a row for every macro in every frame
    macros = sorted({macro for _, macro in seen})
    frames = sorted({frame for frame, _ in seen})
    if frames != list(range(1, len(frames) + 1)):
        fail(f"{path}: frames {frames} are not numbered from 1 without a gap")
    for frame in frames:
        for macro in macros:
            if (frame, macro) not in seen:
                fail(f"{path} has no row for frame {frame} macro {macro}")

    # a layout with two macros a bank lists them in access_macros.csv, and they must add up to the banks
    path = folder / "access_macros.csv"
    if path.is_file():
        rows = read_csv(path, MACRO_COLUMNS)
        sums = {column: 0 for column, _, _ in KINDS}
        named = set()
        for line, row in rows:
            frame = number(path, line, "frame", row["frame"], int)
            if frame not in frames:
                fail(f"{path}:{line}: frame {frame} is not one of the bank rows' frames")
            named.add(row["macro"])
            for column, _, _ in KINDS:
                sums[column] += number(path, line, column, row[column], int)
        for column, _, _ in KINDS:
            if sums[column] != counts[column]:
                fail(f"{path}: {column} of the macros add up to {sums[column]}, those of the banks to {counts[column]}")
        if len(rows) != len(named) * len(frames):
            fail(f"{path} has {len(rows)} rows, not one for each of {len(named)} macros in {len(frames)} frames")
        macros = sorted(named)

    path = folder / "access_window.csv"
    rows = read_csv(path, WINDOW_COLUMNS)
    if len(rows) != 1:
        fail(f"{path} holds {len(rows)} windows, not one")
    line, row = rows[0]
    window = {"test": row["test"], "status": row["status"],
              "period_ns": number(path, line, "period_ns", row["period_ns"]),
              "edges": number(path, line, "edges", row["edges"], int),
              "window_ns": number(path, line, "window_ns", row["window_ns"])}
    if window["status"] != "passed":
        fail(f"{path}: the counter's run {window['status']}, so its counts are not used")
    if abs(window["window_ns"] - window["edges"] * window["period_ns"]) > 0.01:
        fail(f"{path}: window_ns {window['window_ns']} is not edges x period_ns")
    return counts, macros, frames, window


def read_breakdown(path):
    rows = read_csv(path, ["unit", "group", "mw"])
    groups = {}
    for line, row in rows:
        if row["group"] not in dict(GROUPS):
            fail(f"{path}:{line}: unknown group {row['group']}")
        groups[row["group"]] = groups.get(row["group"], 0.0) + number(path, line, "mw", row["mw"])
    for group, label in GROUPS:
        if group not in groups:
            fail(f"{path} has no row of the group {group}")
    return groups


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"no file {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
        return {name: float(figures[name]) for name in ("power_mw", "macro_power_mw", "workload_ns")}, figures
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} lacks the figure {error} among power_mw, macro_power_mw and workload_ns")


def read_macro_instances(run, macro_cell):
    path = run / "power" / "instances.tsv"
    try:
        instances = power_breakdown.read_table(
            path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
            ["internal_w", "switching_w", "leakage_w", "total_w"])
    except SystemExit as error:
        fail(str(error.code).removeprefix("power_breakdown: "))
    macros = {name: row for name, row in instances.items() if row["cell"] == macro_cell}
    if not macros:
        fail(f"{path} lists no {macro_cell}")
    return macros


def read_activity(run, instances):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no file {path}")
    line_form = re.compile(r'set "::so::activity\((?P<name>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}')
    prefixes = tuple(f"{name}." for name in instances)
    activity = {name: {} for name in instances}
    clock = None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith(f'set "::so::activity({CLOCK_PORT})"'):
                match = line_form.fullmatch(line.rstrip("\n"))
                if not match:
                    fail(f"{path}:{line_number}: cannot read '{line.strip()[:80]}'")
                clock = number(path, line_number, "rate", match["rate"])
                continue
            if not any(f'activity({prefix}' in line for prefix in prefixes):
                continue
            match = line_form.fullmatch(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{line_number}: cannot read '{line.strip()[:80]}'")
            name = match["name"].replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if instance not in activity:
                continue
            activity[instance][pin] = (number(path, line_number, "rate", match["rate"]),
                                       number(path, line_number, "duty", match["duty"]))
    if not clock:
        fail(f"{path} gives no toggle rate for the clock port {CLOCK_PORT}")
    return activity, 2e9 / clock


# sign-off's own macro figure: every pin's internal power at the activity's rates, with each when
# condition weighed as if its pins were independent
def signoff_macro_power(activity, pins, instance):
    clock_mw = 0.0
    other_mw = 0.0
    seen = activity[instance]
    duty = {}
    for pin, (rate, high) in seen.items():
        duty[pin] = high
    for base, definitions in pins.items():
        bits = sorted({int(match[1]) for pin in seen for match in [re.fullmatch(rf"{base}\[(\d+)\]", pin)] if match})
        names = [f"{base}[{bit}]" for bit in bits] if bits else [base]
        for name in names:
            if name not in seen:
                fail(f"the activity has no entry for {instance}.{name}")
            rate, _ = seen[name]
            bit = int(name.rpartition("[")[2][:-1]) if bits else None
            for covered, entries in definitions:
                if covered is not None and bit not in covered:
                    continue
                for node, text, rise, fall in entries:
                    if node is not None:
                        for needed in condition_pins(node):
                            if needed not in duty:
                                fail(f"the activity has no entry for {instance}.{needed}, which '{text}' needs")
                    weight = probability(node, duty) if node is not None else 1.0
                    milliwatts = weight * rate / 2 * (rise + fall) * 1e-9
                    if base == CLOCK_PIN:
                        clock_mw += milliwatts
                    else:
                        other_mw += milliwatts
    return clock_mw, other_mw


# output

def main():
    parser = argparse.ArgumentParser(description="Sign-off's power with every macro access at its Liberty energy.")
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--breakdown", required=True, type=Path, help="breakdown.csv of make power-breakdown")
    parser.add_argument("--counts", required=True, type=Path, help="folder of make access-counts")
    parser.add_argument("--period-ns", type=float, help="the core clock's period, for a run that gives none")
    parser.add_argument("--title", required=True)
    parser.add_argument("--command", required=True, help="the make command, for the generated text")
    parser.add_argument("--rst", required=True, type=Path)
    parser.add_argument("--csv", required=True, type=Path)
    options = parser.parse_args()

    report, figures = read_report(options.run)
    if options.period_ns:
        period_ns = options.period_ns
    elif "period_clk_ns" in figures:
        period_ns = float(figures["period_clk_ns"])
    else:
        fail(f"{options.run / 'report.json'} gives no period_clk_ns, and no --period-ns was given")
    groups = read_breakdown(options.breakdown)
    counts, count_macros, frames, window = read_counts(options.counts)
    liberty, macro_cell = macro_of_run(options.run)
    energies, leakage_mw, pins = macro_energies(liberty, macro_cell)
    instances = read_macro_instances(options.run, macro_cell)
    activity, simulated_ns = read_activity(options.run, instances)

    # the breakdown must be this run's
    listed_mw = sum(groups.values())
    if abs(listed_mw - report["power_mw"]) > TOLERANCE * report["power_mw"]:
        fail(f"the breakdown's groups add up to {listed_mw:.4f} mW and the run's power_mw is "
             f"{report['power_mw']:.4f} mW, more than {TOLERANCE:.1%} apart")
    if abs(groups["macros"] - report["macro_power_mw"]) > TOLERANCE * report["macro_power_mw"]:
        fail(f"the breakdown's macros give {groups['macros']:.4f} mW and the run's macro_power_mw is "
             f"{report['macro_power_mw']:.4f} mW")
    if len(instances) != len(count_macros):
        fail(f"the layout has {len(instances)} {macro_cell} and the counts name {len(count_macros)} macros")

    # time bases
    if window["test"] != "workload":
        fail(f"the counts are of the {window['test']} run, not the workload")
    count_cycles = window["edges"]
    signoff_cycles = report["workload_ns"] / simulated_ns
    if abs(count_cycles - signoff_cycles) > WINDOW_TOLERANCE * signoff_cycles:
        fail(f"the counts cover {count_cycles} cycles and sign-off's workload {signoff_cycles:.1f} cycles, "
             f"more than {WINDOW_TOLERANCE:.0%} apart")
    window_ns = count_cycles * period_ns
    difference = (count_cycles - signoff_cycles) / signoff_cycles

    # sign-off's macro group, taken apart
    clock_mw = 0.0
    pins_mw = 0.0
    switching_mw = 0.0
    leakage_listed_mw = 0.0
    for name, row in sorted(instances.items()):
        clock, other = signoff_macro_power(activity, pins, name)
        listed = row["internal_w"] * 1e3
        if abs(clock + other - listed) > TOLERANCE * listed:
            fail(f"{name}: the Liberty and the activity give {clock + other:.5f} mW of internal power and "
                 f"instances.tsv {listed:.5f} mW, so the macro's figure is not understood")
        clock_mw += clock
        pins_mw += other
        switching_mw += row["switching_w"] * 1e3
        leakage_listed_mw += row["leakage_w"] * 1e3
    macro_listed_mw = sum(row["total_w"] for row in instances.values()) * 1e3
    if abs(macro_listed_mw - groups["macros"]) > TOLERANCE * groups["macros"]:
        fail(f"the macro instances add up to {macro_listed_mw:.4f} mW and the breakdown's macros to "
             f"{groups['macros']:.4f} mW")

    # per access
    rows = []
    access_mw = 0.0
    for column, label, access in KINDS:
        energy_pj = energies[access][0]
        milliwatts = counts[column] * energy_pj / window_ns
        access_mw += milliwatts
        rows.append((column, label, counts[column], energy_pj, milliwatts))
    macro_count = len(instances)
    leakage_total_mw = macro_count * leakage_mw
    others = [(group, label, groups[group]) for group, label in GROUPS if group != "macros"]
    total_mw = report["power_mw"] - groups["macros"] + access_mw + leakage_total_mw
    parts_mw = access_mw + leakage_total_mw + sum(value for _, _, value in others)
    if abs(parts_mw - total_mw) > 1e-5 * total_mw:
        fail(f"the rows add up to {parts_mw:.6f} mW and the total is {total_mw:.6f} mW")
    with_pins_mw = total_mw + pins_mw + switching_mw

    # rst
    lines = [options.title, "=" * len(options.title), ""]
    lines.append(f"Generated by scripts/access_power.py, run as ``{options.command}``. It reads the sign-off "
                 f"run in {options.run}, that run's breakdown by make power-breakdown in {options.breakdown}, and "
                 f"the SRAM access counts by make access-counts in {options.counts}. Every macro access of the "
                 "workload is counted at the typical Liberty energy for its kind, and the macros' leakage is "
                 "added to the other groups of sign-off's power check. The core clock period is "
                 f"{period_ns:g} ns.")
    lines += ["", "Power", "-----", ""]
    body = [[label, f"{count:,}", f"{energy:.4f}", f"{milliwatts:.3f}", f"{milliwatts * period_ns:.1f}"]
            for _, label, count, energy, milliwatts in rows]
    body.append([f"macro leakage ({macro_count} macros)", "", "", f"{leakage_total_mw:.3f}",
                 f"{leakage_total_mw * period_ns:.2f}"])
    body += [[label, "", "", f"{value:.3f}", f"{value * period_ns:.1f}"] for _, label, value in others]
    body.append(["Total, per access", "", "", f"{total_mw:.3f}", f"{total_mw * period_ns:.1f}"])
    body.append(["Total, sign-off", "", "", f"{report['power_mw']:.3f}", f"{report['power_mw'] * period_ns:.1f}"])
    lines.append(table(["Item", "Count", "Energy (pJ)", "Power (mW)", "Energy per cycle (pJ)"], body, "lrrrr"))
    lines += ["", f"Counted per access, the macros take {access_mw + leakage_total_mw:.3f} mW where sign-off's "
              f"power check gives them {groups['macros']:.3f} mW, so the block takes "
              f"{total_mw - report['power_mw']:.3f} mW more than sign-off's {report['power_mw']:.3f} mW. "
              f"The clock network, registers and logic are sign-off's own groups as the breakdown gives them."]

    lines += ["", "Liberty energies", "----------------", ""]
    lines.append(f"The power check read {liberty}, and its energies are used here. A read is the clock pin's "
                 f"internal energy under '{energies['read'][1]}', {energies['read'][0]:.4f} pJ, and a write under "
                 f"'{energies['write'][1]}', {energies['write'][0]:.4f} pJ. The cell leakage is "
                 f"{leakage_mw * 1e3:.4f} uW per macro. A read of the wrong buffer, which the counter "
                 "reports on its own and which fails its run, costs a read.")

    lines += ["", "Time base", "---------", ""]
    lines.append(f"The counter's run ({window['test']} at {window['period_ns']:g} ns) reads the macros' pins at "
                 "every clock edge after the reset, and fails on an access outside an update or a readout, so "
                 f"its counts hold every access of the run and its {len(frames)} frames. Its window is the "
                 f"whole run from time 0, {count_cycles:,} clock edges, including those before the reset ends, "
                 "in which no access is counted. Sign-off's activity also covers the whole workload run, on "
                 f"the final netlist, from time 0 to {report['workload_ns']:,.2f} ns, which is "
                 f"{signoff_cycles:,.1f} periods of {simulated_ns:.4f} ns, the period that the toggle rate of "
                 f"{CLOCK_PORT} gives. The access power uses the counts' own window, {count_cycles:,} cycles of "
                 f"{period_ns:g} ns ({window_ns:,.1f} ns), which is {100 * abs(difference):.3f}% "
                 f"{'longer' if difference > 0 else 'shorter'} than sign-off's.")
    if abs(simulated_ns - period_ns) > 1e-5 * period_ns:
        lines += ["", f"Sign-off's workload ran {CLOCK_PORT} at {simulated_ns:.4f} ns, "
                  f"{100 * abs(simulated_ns - period_ns) / period_ns:.3f}% off the grade's {period_ns:g} ns, so "
                  "its groups are that much off the grade's frequency. They are used as they stand."]
    if abs(period_ns - window["period_ns"]) > 1e-6:
        lines += ["", f"The counts come from the run at {window['period_ns']:g} ns and are used at "
                  f"{period_ns:g} ns. The testbench's clk runs at +period_ns, and the streams, the readout and "
                  "the frame sequence are timed in clk edges, so every frame makes the same accesses at either "
                  "period and the access power scales with the frequency. Only the APB side runs on pclk at a "
                  "fixed 20 ns. "
                  "The configuration transfers, the reset's place against pclk and the status reads at the end "
                  "of the run therefore take a few more clk cycles at the shorter period, and that is most of "
                  "the difference between the two windows above."]

    lines += ["", "Sign-off's macro group", "----------------------", ""]
    lines.append("Sign-off's power check weighs every internal_power entry of a macro pin by the probability "
                 "of its when condition, taken as if A_MEN, A_WEN and A_REN were independent. With the "
                 f"activity of {options.run / 'activity' / 'activity.tcl'} and the Liberty above, that gives "
                 "the internal power of every macro in instances.tsv within 0.1%:")
    lines.append("")
    body = [["clock pin, weighed by independent probabilities", f"{clock_mw:.3f}"],
            ["other pins (data, address and enables)", f"{pins_mw:.3f}"],
            ["read data nets (switching)", f"{switching_mw:.3f}"],
            ["leakage", f"{leakage_listed_mw:.3f}"],
            ["Total, sign-off's macro group", f"{groups['macros']:.3f}"]]
    lines.append(table(["Part", "Power (mW)"], body, "lr"))
    lines += ["", "The per-access total replaces the whole group, so it leaves out the macros' other pins and "
              f"read data nets, {pins_mw + switching_mw:.3f} mW, which are not accesses. With them, the block "
              f"takes {with_pins_mw:.3f} mW ({with_pins_mw * period_ns:.1f} pJ per cycle)."]
    lines.append("")
    options.rst.write_text("\n".join(lines))

    # csv
    with options.csv.open("w", newline="") as handle:
        handle.write("# generated by scripts/access_power.py\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["item", "count", "energy_pj", "power_mw", "energy_per_cycle_pj"])
        for column, _, count, energy, milliwatts in rows:
            writer.writerow([column, count, f"{energy:.4f}", f"{milliwatts:.6f}", f"{milliwatts * period_ns:.4f}"])
        extra = [("macro_leakage", leakage_total_mw)] + [(group, value) for group, _, value in others]
        extra += [("total_per_access", total_mw), ("signoff_total", report["power_mw"]),
                  ("signoff_macros", groups["macros"]), ("macro_other_pins", pins_mw),
                  ("macro_read_data_nets", switching_mw), ("total_with_macro_pins", with_pins_mw)]
        for item, value in extra:
            writer.writerow([item, "", "", f"{value:.6f}", f"{value * period_ns:.4f}"])

    print(f"access_power: {total_mw:.3f} mW per access against {report['power_mw']:.3f} mW from sign-off "
          f"({total_mw * period_ns:.1f} and {report['power_mw'] * period_ns:.1f} pJ per cycle at {period_ns:g} ns), "
          + ", ".join(f"{label} {milliwatts:.3f}" for _, label, _, _, milliwatts in rows)
          + f", {count_cycles} cycles counted")


if __name__ == "__main__":
    main()
