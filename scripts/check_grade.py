#!/usr/bin/env python3
"""A grade's constraints and design file against those of release 1.0.

The grade's functional SDC must equal release 1.0's in every command but the
clock's period, its design file must equal release 1.0's but for the clock
and the SDC it names, and its pins must stand where release 1.0's stand, so
that a chip floorplan takes either grade.
"""
import argparse
import json
import re
import sys


def commands(path):
    lines = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-sdc", required=True)
    parser.add_argument("--grade-sdc", required=True)
    parser.add_argument("--base-design", required=True)
    parser.add_argument("--grade-design", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--base-pins", required=True)
    parser.add_argument("--grade-pins", required=True)
    args = parser.parse_args()
    faults = []

    base = commands(args.base_sdc)
    grade = commands(args.grade_sdc)
    clock = re.compile(r"^create_clock -name clk -period (\S+) \[get_ports clk\]$")
    base_clocks = [i for i, line in enumerate(base) if clock.match(line)]
    grade_clocks = [i for i, line in enumerate(grade) if clock.match(line)]
    if len(base_clocks) != 1 or len(grade_clocks) != 1:
        faults.append(f"{len(base_clocks)} and {len(grade_clocks)} clock commands, one each expected")
    else:
        period = float(clock.match(grade[grade_clocks[0]]).group(1))
        if period != args.period_ps:
            faults.append(f"{args.grade_sdc} sets a period of {period:g} ps, not {args.period_ps:g}")
        rest_base = base[:base_clocks[0]] + base[base_clocks[0] + 1:]
        rest_grade = grade[:grade_clocks[0]] + grade[grade_clocks[0] + 1:]
        if len(rest_base) != len(rest_grade):
            faults.append(f"{len(rest_grade)} other commands in {args.grade_sdc}, {len(rest_base)} in {args.base_sdc}")
        for number, (one, other) in enumerate(zip(rest_base, rest_grade), 1):
            if one != other:
                faults.append(f"command {number} differs: '{other}' against '{one}'")
                break

    base_design = json.load(open(args.base_design))
    grade_design = json.load(open(args.grade_design))
    clocks = grade_design.get("clocks", [])
    if [clock.get("period_ns") for clock in clocks] != [args.period_ps / 1000]:
        faults.append(f"{args.grade_design} gives clock periods {[c.get('period_ns') for c in clocks]}")
    if grade_design.get("flow", {}).get("sdc") != [args.grade_sdc]:
        faults.append(f"{args.grade_design} names the SDC {grade_design.get('flow', {}).get('sdc')}")
    for key in sorted(set(base_design) | set(grade_design)):
        if key in ("clocks", "flow"):
            continue
        if base_design.get(key) != grade_design.get(key):
            faults.append(f"{args.grade_design} differs from {args.base_design} in '{key}'")
    base_flow = dict(base_design.get("flow", {}), sdc=None)
    grade_flow = dict(grade_design.get("flow", {}), sdc=None)
    if base_flow != grade_flow:
        faults.append(f"{args.grade_design} differs from {args.base_design} in 'flow'")

    base_pins = commands(args.base_pins)
    grade_pins = commands(args.grade_pins)
    if not base_pins or base_pins != grade_pins:
        moved = [pin for pin in grade_pins if pin not in base_pins]
        faults.append(f"{args.grade_pins} differs from {args.base_pins}: {len(moved)} of "
                      f"{len(grade_pins)} lines, first {moved[:1]}")

    if faults:
        for fault in faults:
            print(f"FAIL grade files: {fault}")
        return 1
    print(f"PASS grade files: {args.grade_sdc} and {args.grade_design} differ from release 1.0's "
          f"only in the clock of {args.period_ps:g} ps, and the {len(grade_pins) - 1} pins stand as in release 1.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
