#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
FILL = ("FILLER", "TAPCELL", "DECAP")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
REGISTER_CLOCK_PINS = {"CLK"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}

CLASSES = [
    ("sram", "SRAMs"),
    ("flop", "flip-flops"),
    ("clock", "clock tree and clock gates"),
    ("hold", "hold buffers"),
    ("spare", "spare cells"),
    ("logic", "combinational logic"),
    ("fill", "fill and tap cells"),
]

# idle registers of the configuration unit, and the sideband entries beside it
IDLE_GROUPS = [
    ("shadow coefficient registers", r"u_config\.u_store\.shadow\["),
    ("response queue entries", r"u_config\.u_queue\.entry\["),
    ("coefficient store write data", r"u_config\.u_store\.ram_write_data\["),
    ("coefficient store read data", r"u_config\.u_store\.read_data\["),
    ("coefficient RAM read data", r"u_config\.u_store\.u_ram\.read_data\["),
    ("sideband entries (u_sideband)", r"u_sideband\.entry\["),
    ("parser collected words", r"u_config\.u_parser\.collected\["),
]


class Failure(Exception):
    pass


def is_output(pin):
    return pin in ("Y", "QN", "Q", "CON", "SN", "GCLK") or pin.endswith("_out")


def is_hold(name, cell):
    return name.startswith("hold") and cell.startswith(("BUF", "HB"))


def read_table(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: unread line '{line}'")
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path} line {number}: unread line '{line}'")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise Failure(f"{path} line {number}: total is not the sum of its parts in '{line}'")
        if fields[0] in rows:
            raise Failure(f"{path} line {number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")
    if "module" not in text:
        raise Failure(f"{path}: no module read")
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    pins = defaultdict(list)
    for cell, name, connections in hold_buffers.INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, expression in hold_buffers.PIN.findall(connections):
            for net in hold_buffers.nets_of(expression):
                pins[net].append((name, pin))
    if not cells:
        raise Failure(f"{path}: no instance read")
    return cells, pins


def read_def(path):
    try:
        file = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")
    cells = {}
    pins = defaultdict(list)
    section = None
    net = None
    listing = False
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    listing = True
                    words = words[2:]
                if not listing:
                    continue
                text = " ".join(words)
                if "+" in text or ";" in text:
                    text = re.split(r"[+;]", text)[0]
                    listing = False
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    pins[net].append((instance.replace("\\", ""), pin))
    if not cells:
        raise Failure(f"{path}: no component read")
    if not pins:
        raise Failure(f"{path}: no net read")
    return cells, pins


def read_layout(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return read_verilog(path)
    raise Failure(f"{path}: give a .def or a .v layout")


def macro_adders(config):
    power = {}
    seen = set()
    path = config
    chain = []
    while path and path not in seen:
        seen.add(path)
        try:
            data = tomllib.load(open(path, "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure(f"cannot read {path} ({error})")
        chain.append(data)
        path = data.get("include")
    for data in reversed(chain):
        power.update(data.get("power", {}).get("macro_mw", {}))
    return power


def clock_network(cells, pins):
    # Walk from the clock port through buffers, inverters and clock gates.
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for net, members in pins.items():
        for name, pin in members:
            if name == "PIN":
                continue
            if is_output(pin):
                drivers[net] = name
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
    if "clk" not in pins:
        raise Failure("the layout has no net clk")
    tree = set()
    leaves = set()
    other_loads = set()
    frontier = ["clk"]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in loads[net]:
            cell = cells.get(name, "")
            if cell.startswith(("BUF", "INV", "HB")) or (cell.startswith("ICG") and pin == "CLK"):
                if name not in tree:
                    tree.add(name)
                    frontier.extend(outputs[name])
            elif pin in REGISTER_CLOCK_PINS and cell.startswith(SEQUENTIAL):
                driver = drivers.get(net)
                if driver and cells.get(driver, "").startswith(("BUF", "INV", "HB")):
                    leaves.add(driver)
            elif not (pin in MACRO_CLOCK_PINS and not STANDARD_CELL.search(cell)):
                other_loads.add(name)
    return tree, leaves, other_loads


def classify(table_path, layout_path, config, report_path):
    rows = read_table(table_path)
    cells, pins = read_layout(layout_path)

    # the table and the layout must be the same
    # A netlist written without fill and tap cells still names every other
    # instance, so those alone may be missing from the layout.
    missing = sorted(name for name in set(rows) - set(cells) if not rows[name][0].startswith(FILL))
    extra = sorted(set(cells) - set(rows))
    if missing or extra:
        raise Failure(f"{table_path} and {layout_path} list other instances: {len(missing)} only in the table "
                      f"({', '.join(missing[:3])}), {len(extra)} only in the layout ({', '.join(extra[:3])})")
    changed = [name for name, row in rows.items() if cells.get(name, row[0]) != row[0]]
    if changed:
        raise Failure(f"{table_path} and {layout_path} give other cells to {len(changed)} instances, "
                      f"such as {changed[0]} ({rows[changed[0]][0]} against {cells[changed[0]]})")

    tree, leaves, other_loads = clock_network(cells, pins)
    adders = macro_adders(config)

    result = {
        "classes": {key: [0, 0.0] for key, _ in CLASSES},
        "flop_internal": 0.0,
        "leaves": [0, 0.0],
        "leaf_level": [0, 0.0],
        "clock_gates": [0, 0.0],
        "sram_buffers": [0, 0.0],
        "macros": defaultdict(lambda: [0, 0.0, 0.0]),
        "units": defaultdict(lambda: [0, 0.0]),
        "groups": {label: [0, 0.0] for label, _ in IDLE_GROUPS},
        "standard_leakage": 0.0,
        "standard_cells": 0,
        "slvt": 0,
        "other_clock_loads": len(other_loads),
        "table_total": 0.0,
        "adder": 0.0,
    }
    groups = [(label, re.compile(pattern)) for label, pattern in IDLE_GROUPS]
    for name, (cell, internal, switching, leakage, total) in rows.items():
        total_mw = total * 1e3
        result["table_total"] += total_mw
        if not STANDARD_CELL.search(cell):
            key = "sram"
            adder = adders.get(cell, 0.0)
            result["adder"] += adder
            total_mw += adder
            macro = result["macros"][cell]
            macro[0] += 1
            macro[1] += total * 1e3
            macro[2] += adder
        elif cell.startswith(FILL):
            key = "fill"
        elif name.startswith("spare_"):
            key = "spare"
        elif name in tree or cell.startswith("ICG") or name.startswith("sram_clkbuf_"):
            key = "clock"
            if name in leaves:
                result["leaves"][0] += 1
                result["leaves"][1] += total_mw
            if name.startswith("clkbuf_leaf_"):
                result["leaf_level"][0] += 1
                result["leaf_level"][1] += total_mw
            if cell.startswith("ICG"):
                result["clock_gates"][0] += 1
                result["clock_gates"][1] += total_mw
            if name.startswith("sram_clkbuf_"):
                result["sram_buffers"][0] += 1
                result["sram_buffers"][1] += total_mw
        elif is_hold(name, cell):
            key = "hold"
        elif cell.startswith(SEQUENTIAL):
            key = "flop"
            result["flop_internal"] += internal * 1e3
            unit = re.split(r"[./]", name, maxsplit=1)[0]
            result["units"][unit][0] += 1
            result["units"][unit][1] += total_mw
            for label, pattern in groups:
                if pattern.match(name):
                    result["groups"][label][0] += 1
                    result["groups"][label][1] += total_mw
                    break
        else:
            key = "logic"
        result["classes"][key][0] += 1
        result["classes"][key][1] += total_mw
        if STANDARD_CELL.search(cell):
            result["standard_leakage"] += leakage * 1e3
            if key != "fill":
                result["standard_cells"] += 1
                if cell.endswith("_SL"):
                    result["slvt"] += 1

    # every watt in exactly one class
    findings = []
    class_sum = sum(power for _, power in result["classes"].values())
    result["total"] = result["table_total"] + result["adder"]
    if abs(class_sum - result["total"]) > 0.0005:
        findings.append(f"classes add up to {class_sum:.4f} mW, the table with the macro adders to "
                        f"{result['total']:.4f} mW")
    if sum(count for count, _ in result["classes"].values()) != len(rows):
        findings.append("an instance fell in no class or in two")

    result["report"] = None
    if report_path:
        try:
            figures = json.load(open(report_path))["figures"]
            report = {key: float(figures[key]) for key in ("power_mw", "macro_power_mw", "clock_power_mw",
                                                           "sequential_power_mw", "combinational_power_mw")}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Failure(f"cannot read the power figures of {report_path} ({error})")
        result["report"] = report
        if abs(result["classes"]["sram"][1] - report["macro_power_mw"]) > 0.005:
            findings.append(f"SRAMs {result['classes']['sram'][1]:.3f} mW against macro_power_mw "
                            f"{report['macro_power_mw']:.3f} mW of {report_path}")
        if abs(result["total"] - report["power_mw"]) > 0.005:
            findings.append(f"total {result['total']:.3f} mW against power_mw {report['power_mw']:.3f} mW "
                            f"of {report_path}")
    result["findings"] = findings
    return result


def main():
    parser = argparse.ArgumentParser(description="Power of a signed layout by class of cell, in mW.")
    parser.add_argument("table", help="per-instance power table of the sign-off")
    parser.add_argument("layout", help="final DEF or netlist of the same layout")
    parser.add_argument("--config", default="signoff/nlc.toml",
                        help="sign-off configuration, for the power added to each macro")
    parser.add_argument("--report", help="report.json of the same sign-off run")
    parser.add_argument("--label")
    parser.add_argument("--compare", nargs=2, metavar=("TABLE", "LAYOUT"), help="layout to set beside it")
    parser.add_argument("--compare-config")
    parser.add_argument("--compare-report")
    parser.add_argument("--compare-label", default="before")
    args = parser.parse_args()

    label = args.label or ("after" if args.compare else "layout")
    layouts = []
    try:
        if args.compare:
            layouts.append((args.compare_label, *args.compare, args.compare_config or args.config,
                            args.compare_report))
        layouts.append((label, args.table, args.layout, args.config, args.report))
        results = [(label, classify(table, layout, config, report))
                   for label, table, layout, config, report in layouts]
    except Failure as failure:
        print(f"FAIL power classes: {failure}")
        sys.exit(2)

    for label, table, layout, _, report in layouts:
        print(f"{label}: {table}, {layout}" + (f", {report}" if report else ", no report compared"))
    labels = [label for label, _ in results]
    width = max(12, *(len(label) + 2 for label in labels))
    change = len(results) == 2

    def row(name, values, integer=False):
        if integer:
            cells = "".join(f"{value:>{width}d}" for value in values)
            cells += f"{values[1] - values[0]:>+10d}" if change else ""
        else:
            cells = "".join(f"{value:>{width}.3f}" for value in values)
            cells += f"{values[1] - values[0]:>+10.3f}" if change else ""
        print(f"  {name:<42}{cells}")

    def head(title):
        print(f"{title:<44}" + "".join(f"{label:>{width}}" for label in labels)
              + (f"{'change':>10}" if change else ""))

    head("class, cells")
    for key, name in CLASSES:
        row(name, [result["classes"][key][0] for _, result in results], integer=True)
    row("  of them leaf buffers (flop clock pins)", [result["leaves"][0] for _, result in results], integer=True)
    row("  of them clkbuf_leaf_* buffers", [result["leaf_level"][0] for _, result in results], integer=True)
    row("  of them clock gates", [result["clock_gates"][0] for _, result in results], integer=True)
    row("  of them SRAM clock buffers", [result["sram_buffers"][0] for _, result in results], integer=True)
    row("SLVT standard cells", [result["slvt"] for _, result in results], integer=True)
    row("standard cells, fill and tap excluded", [result["standard_cells"] for _, result in results], integer=True)

    head("class, mW")
    for key, name in CLASSES:
        row(name, [result["classes"][key][1] for _, result in results])
    row("  flip-flop internal power", [result["flop_internal"] for _, result in results])
    row("  leaf buffers (flop clock pins)", [result["leaves"][1] for _, result in results])
    row("  clkbuf_leaf_* buffers", [result["leaf_level"][1] for _, result in results])
    row("  clock gates", [result["clock_gates"][1] for _, result in results])
    row("leakage of standard cells", [result["standard_leakage"] for _, result in results])
    row("total", [result["total"] for _, result in results])
    row("  per-instance table", [result["table_total"] for _, result in results])
    row("  added to the macros by the sign-off", [result["adder"] for _, result in results])

    head("SRAMs, mW")
    for cell in sorted({cell for _, result in results for cell in result["macros"]}):
        counts = [result["macros"][cell][0] if cell in result["macros"] else 0 for _, result in results]
        row(f"{cell}, cells", counts, integer=True)
        row(f"{cell}, table", [result["macros"][cell][1] if cell in result["macros"] else 0.0
                               for _, result in results])
        row(f"{cell}, added", [result["macros"][cell][2] if cell in result["macros"] else 0.0
                               for _, result in results])

    if any(result["report"] for _, result in results):
        head("sign-off report, mW")
        for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
            row(key, [result["report"][key] if result["report"] else float("nan") for _, result in results])

    head("flip-flops by unit, cells")
    units = sorted({unit for _, result in results for unit in result["units"]},
                   key=lambda unit: -results[-1][1]["units"].get(unit, [0, 0.0])[1])
    for unit in units:
        row(unit, [result["units"][unit][0] if unit in result["units"] else 0 for _, result in results], integer=True)
    head("flip-flops by unit, mW")
    for unit in units:
        row(unit, [result["units"][unit][1] if unit in result["units"] else 0.0 for _, result in results])

    head("idle register groups, cells")
    for label, _ in IDLE_GROUPS:
        row(label, [result["groups"][label][0] for _, result in results], integer=True)
    head("idle register groups, mW")
    for label, _ in IDLE_GROUPS:
        row(label, [result["groups"][label][1] for _, result in results])

    failed = False
    for label, result in results:
        if result["other_clock_loads"]:
            print(f"note {label}: {result['other_clock_loads']} cells other than buffers, inverters and clock gates "
                  f"take a clock net as input and are counted outside the clock tree")
        for finding in result["findings"]:
            print(f"FAIL power classes {label}: {finding}")
            failed = True
        if not result["findings"]:
            print(f"PASS power classes {label}: {sum(c for c, _ in result['classes'].values())} instances in "
                  f"{len(CLASSES)} classes, {result['total']:.2f} mW, the table's {result['table_total']:.2f} mW "
                  f"and {result['adder']:.2f} mW added to the macros"
                  + (", equal to the report's total and macro power" if result["report"] else ""))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
