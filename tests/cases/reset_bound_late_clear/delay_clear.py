#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="A copy of an SDF with the wire into one register's reset pin made later.")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--register", required=True, help="name of a single-bit register, such as u_block.ready")
    parser.add_argument("--by", required=True, type=float, help="ns added to the wire")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # the synthesized name adds the kind of flip-flop, as in u_block.ready$_DFF_PP0_
    target = re.compile(rf"^{re.escape(arguments.register)}(\$\S*)?/RESET_B$")
    delayed = []
    with open(arguments.sdf) as source, open(arguments.output, "w") as output:
        for line in source:
            wire = re.match(r"^(\s*\(INTERCONNECT \S+ )(\S+)( .*)$", line)
            if wire and target.match(wire[2].replace("\\", "")):
                values = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value[0]) + arguments.by:.4f}", wire[3])
                line = f"{wire[1]}{wire[2]}{values}\n"
                delayed.append(wire[2].replace("\\", ""))
            output.write(line)
    if len(delayed) != 1:
        print(f"reset_bound_late_clear: {len(delayed)} wires into the reset pin of {arguments.register} in {arguments.sdf},"
              f" one expected")
        sys.exit(1)
    print(f"reset_bound_late_clear: the wire into {delayed[0]} is {arguments.by} ns later")


if __name__ == "__main__":
    main()
