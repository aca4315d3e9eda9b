#!/usr/bin/env python3
"""Summary of a setup survey written by scripts/path_survey.tcl.

Prints the slack histogram, the failing endpoints by unit and by kind of
path (the unit and register group of the startpoint and of the endpoint),
and the worst path of each kind. A line that does not parse stops it.
"""
import re
import sys
from collections import Counter, defaultdict

BINS = [-200, -100, -80, -60, -40, -20, -10, 0]


def unit(name):
    """Unit of a flat register name: the hierarchy down to the band's unit."""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    path = name.split("/")[0]
    parts = path.split(".")
    keep = []
    for part in parts[:-1]:
        keep.append(part)
        if part.startswith("u_") and part not in ("u_backend",):
            break
    return ".".join(keep) if keep else "top"


def group(name):
    """Register group: the last hierarchy level and the register's base name."""
    if "/" not in name:
        return re.sub(r"\[\d+\]$", "", name)
    path = name.split("/")[0]
    parts = path.split(".")
    base = re.sub(r"(\[\d+\])?\$.*$", "", parts[-1])
    base = re.sub(r"\[\d+\]$", "", base)
    inner = [p for p in parts[:-1] if p.startswith("u_")]
    return (inner[-1] + "." if inner else "") + base


def main(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: not a survey line: {line.strip()}")
            slack, end, start, cells, slvt, _ = fields
            rows.append((float(slack), end, start, int(cells), int(slvt)))
    if not rows:
        sys.exit(f"{path}: no endpoint")
    rows.sort()
    print(f"{len(rows)} endpoints, worst {rows[0][0]:.1f} ps, total {sum(r[0] for r in rows) / 1000:.2f} ns")
    print("histogram (ps):")
    for low, high in zip([-1e9] + BINS[:-1], BINS):
        count = sum(1 for r in rows if low <= r[0] < high)
        label = f"< {high}" if low < -1e8 else f"{low} to {high}"
        print(f"  {label:>14} {count:6d}")
    print("endpoints by unit:")
    for name, count in Counter(unit(r[1]) for r in rows).most_common():
        worst = min(r[0] for r in rows if unit(r[1]) == name)
        print(f"  {count:6d} worst {worst:7.1f}  {name}")
    print("kinds of path (startpoint group -> endpoint group, units folded over bands):")
    kinds = defaultdict(list)
    for row in rows:
        fold = lambda text: re.sub(r"g_band\[\d\]", "g_band[*]", text)
        kinds[(fold(unit(row[2])) + ":" + group(row[2]), fold(unit(row[1])) + ":" + group(row[1]))].append(row)
    for (start, end), members in sorted(kinds.items(), key=lambda item: item[1][0][0]):
        worst = members[0]
        print(f"  {len(members):5d} worst {worst[0]:7.1f}  {start} -> {end}  ({worst[3]} cells, {worst[4]} SLVT)")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: path_survey.py SURVEY")
    main(sys.argv[1])
