#!/usr/bin/env python3
"""Carry a pin table over to another outline, keeping each edge's pin order."""
import argparse
import fnmatch
import re
import sys

PLACE = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
PITCH = {"Metal3": 0.42, "Metal4": 0.48}


def parse_rule(text):
    # EDGE:PATTERNS:KIND:FROM:TO, KIND shift (FROM is the offset, TO unused) or
    # fit (the group's span is scaled into FROM..TO)
    fields = text.split(":")
    if len(fields) != 5 or fields[2] not in ("shift", "fit"):
        sys.exit(f"pin_map: bad rule {text}")
    return {"edge": fields[0], "patterns": fields[1].split(","), "kind": fields[2],
            "from": float(fields[3]), "to": float(fields[4]) if fields[4] else None}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--rule", action="append", required=True)
    args = parser.parse_args()
    rules = [parse_rule(rule) for rule in args.rule]

    pins = []
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            match = PLACE.match(line)
            if not match:
                sys.exit(f"pin_map: {args.table}:{number} is not a place_pin line")
            name, layer, x, y, width, height = match.groups()
            pins.append({"name": name, "layer": layer, "x": float(x), "y": float(y), "size": (width, height)})
    if not pins:
        sys.exit("pin_map: no pin in the table")

    # edge of each pin in the old outline: a west pin lies at x = its half length
    for pin in pins:
        if pin["layer"] not in PITCH:
            sys.exit(f"pin_map: pin {pin['name']} on {pin['layer']}, which has no track pitch here")
        if pin["x"] < 1.0:
            pin["edge"] = "west"
        elif pin["y"] < 1.0:
            pin["edge"] = "south"
        else:
            pin["edge"] = "north"
        pin["rule"] = None
        for rule in rules:
            if rule["edge"] == pin["edge"] and any(fnmatch.fnmatchcase(pin["name"], p) for p in rule["patterns"]):
                pin["rule"] = rule
                break
        if pin["rule"] is None:
            sys.exit(f"pin_map: no rule for {pin['name']} on the {pin['edge']} edge")

    # new places group by group, and two tracks at least between neighbours along each edge
    width, height = args.die
    for rule in rules:
        group = [pin for pin in pins if pin["rule"] is rule]
        if not group:
            sys.exit(f"pin_map: rule {rule['edge']}:{','.join(rule['patterns'])} matches no pin")
        along = "y" if rule["edge"] == "west" else "x"
        group.sort(key=lambda pin: pin[along])
        if rule["kind"] == "shift":
            places = [pin[along] + rule["from"] for pin in group]
        else:
            # gaps shrink by one factor, but none below two tracks
            gaps = [b[along] - a[along] for a, b in zip(group, group[1:])]
            least = [2 * PITCH[pin["layer"]] for pin in group[1:]]
            span = rule["to"] - rule["from"]
            if sum(least) > span:
                sys.exit(f"pin_map: {len(group)} pins don't fit in {span:.2f} um")
            low, high = 0.0, 1.0
            for _ in range(60):
                scale = (low + high) / 2
                if sum(max(m, g * scale) for m, g in zip(least, gaps)) > span:
                    high = scale
                else:
                    low = scale
            places = [rule["from"]]
            for m, g in zip(least, gaps):
                places.append(places[-1] + max(m, g * low))
        for pin, place in zip(group, places):
            pitch = PITCH[pin["layer"]]
            pin["along"] = round(place / pitch) * pitch
    for edge in ("west", "south", "north"):
        row = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["y" if edge == "west" else "x"])
        for previous, pin in zip(row, row[1:]):
            pitch = PITCH[pin["layer"]]
            if pin["along"] < previous["along"] + 2 * pitch - 1e-6:
                sys.exit(f"pin_map: {pin['name']} comes within two tracks of {previous['name']}")
        limit = height if edge == "west" else width
        if row and (row[0]["along"] < 0 or row[-1]["along"] > limit):
            sys.exit(f"pin_map: the {edge} pins run past the edge ({row[0]['along']:.2f} to {row[-1]['along']:.2f} um)")

    lines = []
    for pin in pins:
        if pin["edge"] == "west":
            x, y = pin["x"], pin["along"]
        elif pin["edge"] == "south":
            x, y = pin["along"], pin["y"]
        else:
            x, y = pin["along"], height - float(pin["size"][1]) / 2
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{x:.3f} {y:.3f}}}"
                     f" -pin_size {{{pin['size'][0]} {pin['size'][1]}}}")
    with open(args.output, "w") as output:
        output.write(f"# written by scripts/pin_map.py from {args.table}, each edge in its order there\n")
        output.write("\n".join(lines) + "\n")
    print(f"pin_map: {len(lines)} pins")


if __name__ == "__main__":
    main()
