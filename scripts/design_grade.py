#!/usr/bin/env python3
"""Write or check the design file of a speed grade: design.json with the core
clock at the grade's period, so that sign-off's bench and gate simulation of
that grade run at its own clock. With --memory, the file is the memory
derivative's: the same RTL but its own SRAM wrapper, macro and flow settings."""
import argparse
import json
import pathlib
import sys


MEMORIES = {"m512": ("rtl/ihp/map_sram_m512.sv", "RM_IHPSG13_1P_512x64_c2_bm_bist", "flow/m512/config.mk")}
WRAPPER = "rtl/ihp/map_sram.sv"


def memory_design(design, memory, base):
    wrapper, macro, config = MEMORIES[memory]
    if design["files"].count(WRAPPER) != 1:
        sys.exit(f"design_grade: {base}: {WRAPPER} must be listed exactly once")
    design["files"] = [wrapper if name == WRAPPER else name for name in design["files"]]
    design["macros"] = [macro]
    design["flow"]["config"] = config


def grade_design(base, period, memory=None):
    design = json.loads(base.read_text())
    if memory:
        memory_design(design, memory, base)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1 or design["clocks"][0]["port"] != "clk":
        sys.exit(f"design_grade: {base}: clk must be the first of the clocks")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--memory", choices=sorted(MEMORIES), help="write the memory derivative's design file")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    args = parser.parse_args()

    text = grade_design(args.base, args.period, args.memory)
    derived = f" for the {args.memory} wrapper" if args.memory else ""
    if not args.check:
        args.out.write_text(text)
        return
    if not args.out.is_file():
        sys.exit(f"FAIL design_grade  {args.out} is missing")
    if args.out.read_text() != text:
        sys.exit(f"FAIL design_grade  {args.out} is not {args.base}{derived} with clk at {args.period} ns: "
                 f"run make design-grades")
    print(f"PASS design_grade  {args.out} is {args.base}{derived} with clk at {args.period} ns")


if __name__ == "__main__":
    main()
