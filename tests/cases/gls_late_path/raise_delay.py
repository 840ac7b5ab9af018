#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="A copy of an SDF with the wire into one register's D pin made later.")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--register", required=True, help="name of a register bus, such as u_block.data_q")
    parser.add_argument("--by", required=True, type=float, help="ns added to the wire")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    target = re.compile(rf"^{re.escape(arguments.register)}\[\d+\]\$\S*/D$")
    raised = None
    with open(arguments.sdf) as source, open(arguments.output, "w") as output:
        for line in source:
            wire = re.match(r"^(\s*\(INTERCONNECT \S+ )(\S+)( .*)$", line)
            if wire and raised is None and target.match(wire[2].replace("\\", "")):
                values = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value[0]) + arguments.by:.4f}", wire[3])
                line = f"{wire[1]}{wire[2]}{values}\n"
                raised = wire[2].replace("\\", "")
            output.write(line)
    if raised is None:
        print(f"gls_late_path: no wire into a D pin of {arguments.register}[*] in {arguments.sdf}")
        sys.exit(1)
    print(f"gls_late_path: the wire into {raised} is {arguments.by} ns later")


if __name__ == "__main__":
    main()
