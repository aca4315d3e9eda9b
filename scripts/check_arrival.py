#!/usr/bin/env python3
import argparse
import math
import os
import sys

COLUMNS = ["corner", "mean_ps", "port_registers", "offset_ps", "abs_offset_ps", "register", "ports"]

parser = argparse.ArgumentParser(
    description="Holds the clock arrival tables of a build to those of release 1.0, corner by corner.")
parser.add_argument("--reference", required=True, help="folder of release 1.0's tables, CORNER.txt")
parser.add_argument("--revision", required=True, help="folder of the tables of the build under check")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--mean-bound", type=float, default=3.0, help="ps")
parser.add_argument("--rounding", type=float, default=0.05,
                    help="ps by which a port register offset may exceed release 1.0's")
args = parser.parse_args()


def fail(text):
    print(f"FAIL clock arrival: {text}")
    sys.exit(2)


def load(folder, corner):
    path = os.path.join(folder, f"{corner}.txt")
    try:
        lines = [line for line in open(path).read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if len(lines) != 2 or lines[0].split("\t") != COLUMNS:
        fail(f"{path} is not a clock arrival table (expected a header and one row)")
    fields = lines[1].split("\t")
    if len(fields) != len(COLUMNS):
        fail(f"{path}: unreadable row '{lines[1]}'")
    row = dict(zip(COLUMNS, fields))
    if row["corner"] != corner:
        fail(f"{path} holds corner {row['corner']}, not {corner}")
    try:
        for key in ("mean_ps", "offset_ps", "abs_offset_ps"):
            row[key] = float(row[key])
        row["port_registers"] = int(row["port_registers"])
    except ValueError:
        fail(f"{path}: unreadable row '{lines[1]}'")
    if not all(math.isfinite(row[key]) for key in ("mean_ps", "offset_ps", "abs_offset_ps")):
        fail(f"{path}: figure not finite in '{lines[1]}'")
    if row["port_registers"] < 1 or abs(abs(row["offset_ps"]) - row["abs_offset_ps"]) > 0.0015:
        fail(f"{path}: inconsistent row '{lines[1]}'")
    return row


reference = {corner: load(args.reference, corner) for corner in args.corners}
revision = {corner: load(args.revision, corner) for corner in args.corners}

print(f"release 1.0: {args.reference}")
print(f"revision:    {args.revision}")
print(f"{'':<7} {'mean clock arrival, ps':<28} {'port registers':<16} widest port register offset, ps")
print(f"{'corner':<7} {'1.0':>8} {'revision':>9} {'change':>8}   {'1.0':>5} {'revision':>9}   {'1.0':>7} {'revision':>9}")
for corner in args.corners:
    old, new = reference[corner], revision[corner]
    print(f"{corner:<7} {old['mean_ps']:>8.3f} {new['mean_ps']:>9.3f} {new['mean_ps'] - old['mean_ps']:>+8.3f}"
          f"   {old['port_registers']:>5d} {new['port_registers']:>9d}"
          f"   {old['offset_ps']:>+7.3f} {new['offset_ps']:>+9.3f}")
for corner in args.corners:
    for label, row in (("1.0", reference[corner]), ("revision", revision[corner])):
        print(f"{corner} widest on {label}: {row['register']} ({row['ports']})")

findings = 0
for corner in args.corners:
    old, new = reference[corner], revision[corner]
    shift = new["mean_ps"] - old["mean_ps"]
    if abs(shift) > args.mean_bound:
        print(f"FAIL clock arrival {corner}: mean {new['mean_ps']:.3f} ps against {old['mean_ps']:.3f} ps "
              f"of release 1.0, {shift:+.3f} ps (at most {args.mean_bound:.1f} ps either way)")
        findings += 1
    if new["abs_offset_ps"] > old["abs_offset_ps"] + args.rounding:
        print(f"FAIL clock arrival {corner}: port register offset {new['offset_ps']:+.3f} ps at {new['register']} "
              f"({new['ports']}), wider than the {old['abs_offset_ps']:.3f} ps of release 1.0")
        findings += 1

if findings:
    sys.exit(1)
print(f"PASS clock arrival: at {', '.join(args.corners)} the mean is within {args.mean_bound:.1f} ps of "
      f"release 1.0's and no port register offset is wider than release 1.0's")
