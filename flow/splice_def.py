#!/usr/bin/env python3
"""Splice the routed nets of an ECO into the start layout's DEF, whose other
lines stay as they are. The routed DEF holds the whole patched netlist, so a
net whose pins changed but is not listed fails."""

import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"splice_def: no {name} section")
    return match


def entries(body):
    return {match.group(1): match for match in re.finditer(r"^    - (\S+) (.*?;)\n", body, re.S | re.M)}


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("routed", help="DEF of the patched netlist with the changed nets routed")
    parser.add_argument("nets", help="the changed nets, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    start = open(args.start).read()
    routed = open(args.routed).read()
    names = {re.sub(r"([\[\]])", r"\\\1", line.strip()) for line in open(args.nets) if line.strip()}

    start_nets = section(start, "NETS")
    old = entries(start_nets.group(2))
    new = entries(section(routed, "NETS").group(2))

    # the list must hold every net whose pins differ, and only routed ones
    for name in sorted(set(old) | set(new)):
        if name in names:
            if name not in new or "+ ROUTED" not in new[name].group(0):
                sys.exit(f"splice_def: changed net {name} is not routed")
        elif name not in new or name not in old or pins(old[name].group(0)) != pins(new[name].group(0)):
            sys.exit(f"splice_def: net {name} changed but is not listed")

    body = start_nets.group(2)
    replaced = 0
    for name in sorted((name for name in names if name in old), key=lambda name: old[name].start(), reverse=True):
        entry = old[name]
        body = body[:entry.start()] + new[name].group(0) + body[entry.end():]
        replaced += 1
    added = [new[name].group(0) for name in sorted(names - set(old))]
    count = int(start_nets.group(1)) + len(added)
    text = start[:start_nets.start()] + f"NETS {count} ;\n" + body + "".join(added) + start[start_nets.end(2):]

    # vias that the router generated
    start_vias = section(text, "VIAS")
    have = entries(start_vias.group(2))
    extra = [entry.group(0) for name, entry in entries(section(routed, "VIAS").group(2)).items() if name not in have]
    if extra:
        count = int(start_vias.group(1)) + len(extra)
        text = (text[:start_vias.start()] + f"VIAS {count} ;\n" + start_vias.group(2) + "".join(extra)
                + text[start_vias.end(2):])

    open(args.output, "w").write(text)
    print(f"splice_def: {replaced} nets rerouted, {len(added)} added, {len(extra)} vias added")


if __name__ == "__main__":
    main()
