#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--bound", type=float, required=True)
parser.add_argument("--label", required=True)
parser.add_argument("corners", nargs="+", help="CORNER=FLAT.tsv,VIEW.tsv")
args = parser.parse_args()


def fail(text):
    print(f"FAIL views {args.label}: {text}")
    sys.exit(2)


def load(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    head = re.match(r"# reference (\S+) early ([-0-9.]+) late ([-0-9.]+) setup ([-0-9.]+) hold ([-0-9.]+) "
                    r"mean ([-0-9.]+)$",
                    lines[0] if lines else "")
    if not head:
        fail(f"{path} has no reference line")
    ports = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            fail(f"{path}: unreadable line '{line}'")
        ports[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not ports:
        fail(f"{path} lists no port")
    return head, ports


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


findings = 0
for item in args.corners:
    corner, _, paths = item.partition("=")
    flat_path, _, view_path = paths.partition(",")
    flat_head, flat = load(flat_path)
    _, view = load(view_path)
    if set(flat) != set(view):
        fail(f"{corner}: the view has other ports than the layout "
             f"({', '.join(sorted(set(flat) ^ set(view))[:4])})")

    print(f"{corner}: mean clock arrival {float(flat_head.group(6)):.1f} ps, at the reference register "
          f"{float(flat_head.group(2)):.1f} ps early and {float(flat_head.group(3)):.1f} ps late; "
          f"flat worst setup {float(flat_head.group(4)):.1f} ps, hold {float(flat_head.group(5)):.1f} ps")
    print(f"  {'ports':<14} {'count':>5} {'setup flat':>10} {'view':>7} {'view-flat':>15}"
          f" {'hold flat':>10} {'view':>7} {'view-flat':>15}")
    rows = defaultdict(list)
    optimistic = []
    for port in sorted(flat):
        direction, flat_setup, flat_hold = flat[port]
        _, view_setup, view_hold = view[port]
        for check, flat_slack, view_slack in (("setup", flat_setup, view_setup), ("hold", flat_hold, view_hold)):
            if math.isinf(flat_slack) != math.isinf(view_slack):
                print(f"FAIL views {args.label} {corner}: {port} {check} is timed in only one of flat and view")
                findings += 1
            elif not math.isinf(flat_slack) and view_slack - flat_slack > args.bound:
                optimistic.append((view_slack - flat_slack, port, check))
        if not math.isinf(flat_setup):
            rows[group(port)].append((flat_setup, view_setup, flat_hold, view_hold))

    for name, values in sorted(rows.items()):
        setup_gap = [view - flat for flat, view, _, _ in values]
        hold_gap = [view - flat for _, _, flat, view in values]
        print(f"  {name:<14} {len(values):>5} {min(v[0] for v in values):>10.1f} {min(v[1] for v in values):>7.1f}"
              f" {min(setup_gap):>7.1f}..{max(setup_gap):>5.1f}"
              f" {min(v[2] for v in values):>10.1f} {min(v[3] for v in values):>7.1f}"
              f" {min(hold_gap):>7.1f}..{max(hold_gap):>5.1f}")
    if optimistic:
        gap, port, check = max(optimistic)
        print(f"FAIL views {args.label} {corner}: {len(optimistic)} slacks read more than {args.bound:.1f} ps "
              f"better through the view, the most {gap:.1f} ps ({port} {check})")
        findings += 1

if findings:
    sys.exit(1)
print(f"PASS views {args.label}: no boundary slack reads more than {args.bound:.1f} ps better through the view "
      f"at {', '.join(item.partition('=')[0] for item in args.corners)}")
