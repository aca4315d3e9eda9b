#!/usr/bin/env python3
"""Hold buffers of a routed netlist, counted by the pins that they end at.

A hold buffer is an instance whose name starts with 'hold' and whose cell is
a buffer. Each chain of hold buffers is followed from its first buffer to
the pins that it drives, and counted once under the class of those pins:
scan inputs alone, functional data inputs alone, both, SRAM inputs, output
ports or other logic. Functional chains are also counted by the unit of the
registers that they reach, and by where they start (an input port or a
register). Stops on an instance or a net that it cannot read.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", re.M)


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def unit(register):
    parts = register.lstrip("\\").split(".")
    keep = []
    for part in parts[:-1]:
        keep.append(re.sub(r"g_band\[\d\]", "g_band[*]", part))
        if part.startswith("u_") and part != "u_backend":
            break
    return ".".join(keep) if keep else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = open(args.netlist).read()
    body = text[text.index(");", text.index("module")) + 2:]
    ports = {}
    for direction, _, name in PORT.findall(body):
        ports[name] = direction
    drivers = {}
    loads = defaultdict(list)
    cells = {}
    count = 0
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        count += 1
        cells[name] = cell
        for pin, expression in PIN.findall(pins):
            for net in nets_of(expression):
                if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK") or pin.endswith("_out"):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not count:
        sys.exit(f"{args.netlist}: no instance read")
    output_nets = set()
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        output_nets.add(match.group(2))

    def is_hold(name):
        return name.startswith("hold") and cells[name].startswith(("BUF", "HB"))

    holds = [name for name in cells if is_hold(name)]
    output_of = {}
    input_of = {}
    for net, (name, pin) in drivers.items():
        if name in cells and is_hold(name):
            output_of[name] = net
    for net, members in loads.items():
        for name, pin in members:
            if is_hold(name):
                input_of[name] = net
    for name in holds:
        if name not in output_of or name not in input_of:
            sys.exit(f"{args.netlist}: hold buffer {name} has no input or output net")

    # chains start at a buffer whose input is not driven by a hold buffer
    clock_of = {}
    for net, members in loads.items():
        for name, pin in members:
            if pin == "CLK":
                clock_of[name] = net
    links = Counter()
    classes = Counter()
    buffers = Counter()
    units = Counter()
    starts = Counter()
    for name in holds:
        source = input_of[name]
        driver = drivers.get(source)
        if driver and is_hold(driver[0]):
            continue
        chain = 0
        sinks = []
        frontier = [name]
        while frontier:
            current = frontier.pop()
            chain += 1
            for load, pin in loads.get(output_of[current], []):
                if is_hold(load):
                    frontier.append(load)
                else:
                    sinks.append((load, pin))
            if re.sub(r"\[\d+\]$", "", output_of[current]) in ports or output_of[current] in output_nets:
                sinks.append(("port", output_of[current]))
        kinds = set()
        for load, pin in sinks:
            cell = cells.get(load, "")
            if load == "port":
                kinds.add("output port")
            elif cell.startswith("SDF") and pin == "SI":
                kinds.add("scan")
            elif cell.startswith("SDF") and pin == "D":
                kinds.add("data")
                units[unit(load)] += chain
            elif cell.startswith("fake"):
                kinds.add("SRAM input")
            else:
                kinds.add("logic")
        if kinds == {"scan"}:
            kind = "scan inputs alone"
            launch = clock_of.get(driver[0]) if driver else None
            leaves = {clock_of.get(load) for load, pin in sinks}
            links["same leaf" if leaves == {launch} else "other leaf"] += chain
        elif kinds == {"data"}:
            kind = "functional data inputs alone"
        elif kinds == {"scan", "data"}:
            kind = "scan and data inputs"
        else:
            kind = " and ".join(sorted(kinds)) or "no load"
        classes[kind] += 1
        buffers[kind] += chain
        if kind != "scan inputs alone":
            if re.sub(r"\[\d+\]$", "", source) in ports or (driver and re.match(r"input\d+$", driver[0])):
                starts["input port"] += chain
            elif driver and cells.get(driver[0], "").startswith("SDF"):
                starts["register"] += chain
            else:
                starts["logic"] += chain
    total = sum(buffers.values())
    if total != len(holds):
        sys.exit(f"{args.netlist}: {total} buffers in chains, {len(holds)} hold buffers")
    print(f"{len(holds)} hold buffers in {sum(classes.values())} chains")
    print("by the pins they end at:")
    for kind, number in buffers.most_common():
        print(f"  {number:6d} buffers in {classes[kind]:5d} chains  {kind}")
    print("buffers on scan inputs alone, by the clock of the two flops of the link:")
    for name, number in links.most_common():
        print(f"  {number:6d}  {name}")
    print("buffers on functional data inputs, by the unit of the register:")
    for name, number in units.most_common():
        print(f"  {number:6d}  {name}")
    print("buffers not on scan inputs alone, by where the chain starts:")
    for name, number in starts.most_common():
        print(f"  {number:6d}  {name}")


if __name__ == "__main__":
    main()
