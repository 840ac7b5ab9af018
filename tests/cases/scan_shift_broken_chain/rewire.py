#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def chain_members(path, wanted):
    members = []
    current = None
    for line in path.read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) clock \w+ length \d+", line.strip())
        if header:
            current = int(header[1])
        elif line.strip() and current == wanted:
            members.append(line.strip().replace("\\", ""))
    return members


def instance_span(text, name):
    escaped = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name) + " "
    match = re.search(rf"^\s*sg13g2_sdf\w+\s+{escaped}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"instance {name} not found in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser(description="Feed one scan flop from the flop two places up its chain.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--chain", default=3, type=int)
    parser.add_argument("--position", default=20, type=int)
    arguments = parser.parse_args()

    members = chain_members(arguments.chains, arguments.chain)
    if not 1 <= arguments.position < len(members):
        sys.exit(f"chain {arguments.chain} has {len(members)} flip-flops")
    text = arguments.netlist.read_text()

    previous = instance_span(text, members[arguments.position - 1])
    source = re.search(r"\.SCD\(([^()]*)\)", previous[1])
    target = instance_span(text, members[arguments.position])
    body = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({source[1]})", target[1], count=1)
    text = text[:target.start(1)] + body + text[target.end(1):]

    arguments.output.write_text(text)
    print(f"{members[arguments.position]} now shifts from the input of {members[arguments.position - 1]}")


if __name__ == "__main__":
    main()
