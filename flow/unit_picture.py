import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

BANDS = 4

# band hues, light to dark for slicer and window, engine, correction
BAND_COLORS = [
    (0xf4a6a6, 0xe03131, 0x8b1a1a),
    (0xffd8a8, 0xf08c00, 0x9c4f00),
    (0xb2f2bb, 0x2f9e44, 0x1b5e20),
    (0xa5d8ff, 0x1c7ed6, 0x0b3d91),
]

UNITS = []
for band in range(BANDS):
    for part, color in zip(("slicer and window", "engine", "correction"), BAND_COLORS[band]):
        UNITS.append((f"band {band} {part}", color))
UNITS += [
    ("crossbar", 0x9c36b5),
    ("configuration and coefficient store", 0x15aabf),
    ("deskew and sideband", 0x8d6e63),
    ("ports, reset and markers", 0x495057),
    ("not assigned", 0xced4da),
]
UNIT_INDEX = {name: index for index, (name, _) in enumerate(UNITS)}

# first match wins, on names with the DEF escapes removed
RULES = [
    (r"u_backend\.g_band\[(\d)\]\.u_engine\.(window_|u_window_)", "band {} slicer and window"),
    (r"g_band\[(\d)\]\.u_slicer\.", "band {} slicer and window"),
    (r"u_backend\.g_band\[(\d)\]\.u_engine\.", "band {} engine"),
    (r"u_backend\.g_band\[(\d)\]\.u_correction\.", "band {} correction"),
    (r"u_backend\.u_crossbar\.", "crossbar"),
    (r"u_config\.", "configuration and coefficient store"),
    (r"g_band\[\d\]\.u_deskew\.", "deskew and sideband"),
    (r"u_sideband\.", "deskew and sideband"),
    (r"u_(port_in|port_out|reset|marker)\.", "ports, reset and markers"),
]
RULES = [(re.compile(pattern), label) for pattern, label in RULES]

# Scan, clock and test enable pins join cells of different units, so the
# first passes of the propagation leave them out.
SIDE_PINS = {"SI", "SE", "CLK"}


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs


def read_def(path):
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    pin_start = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+(\w+)")
    pin_place = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    die = None
    components = {}
    nets = []
    pins = []
    section = None
    net = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in values[:4]]
            elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "PINS":
                match = pin_start.match(line)
                if match:
                    pin = [match.group(1), match.group(2)]
                match = pin_place.search(line)
                if match and pin:
                    pins.append((pin[0], pin[1], int(match.group(2)) / units, int(match.group(3)) / units))
                    pin = None
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                if net is not None:
                    net.extend(connection.findall(line))
                if line.rstrip().endswith(";"):
                    net = None
    if die is None:
        sys.exit(f"unit picture: no DIEAREA in {path}")
    return die, components, nets, pins


def unescape(name):
    return name.replace("\\", "")


def seed_label(name):
    for pattern, label in RULES:
        match = pattern.match(unescape(name))
        if match:
            return label.format(*match.groups())
    return None


def propagate(components, nets, outputs):
    physical = {name for name, (master, *_) in components.items()
                if master.startswith("TAPCELL") or master.startswith("FILLER")}
    labels = {}
    for name in components:
        if name not in physical:
            label = seed_label(name)
            if label:
                labels[name] = label

    # drivers and sinks of each net
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for net in nets:
        drivers = [inst for inst, pin in net if inst != "PIN" and inst in components
                   and pin in outputs.get(components[inst][0], ())]
        sinks = [(inst, pin) for inst, pin in net if inst != "PIN" and inst in components
                 and pin not in outputs.get(components[inst][0], ())]
        for driver in drivers:
            fanout[driver].extend(sinks)
            for sink, pin in sinks:
                fanin[sink].append((driver, pin))

    # backward through functional pins, then through every pin, then forward
    def vote(name, neighbours, side):
        counts = collections.Counter(labels[other] for other, pin in neighbours
                                     if other in labels and (side or pin not in SIDE_PINS))
        if counts:
            return counts.most_common(1)[0][0]
        return None

    passes = [(fanout, False), (fanout, True), (fanin, True)]
    for graph, side in passes:
        while True:
            found = {}
            for name in components:
                if name in labels or name in physical:
                    continue
                label = vote(name, graph.get(name, ()), side)
                if label:
                    found[name] = label
            if not found:
                break
            labels.update(found)
    for name in components:
        if name not in labels and name not in physical:
            labels[name] = "not assigned"
    return labels, physical


def box_of(components, sizes, name):
    master, x, y, orient = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def report(components, sizes, labels, macros):
    area = collections.Counter()
    count = collections.Counter()
    moment_x = collections.Counter()
    moment_y = collections.Counter()
    for name, label in labels.items():
        if name in macros:
            continue
        x0, y0, x1, y1 = box_of(components, sizes, name)
        cell_area = (x1 - x0) * (y1 - y0)
        area[label] += cell_area
        count[label] += 1
        moment_x[label] += cell_area * (x0 + x1) / 2
        moment_y[label] += cell_area * (y0 + y1) / 2
    for name, _ in UNITS:
        if count[name]:
            print(f"units: {name:38s} {count[name]:6d} cells {area[name]:8.1f} um2, "
                  f"centre ({moment_x[name] / area[name]:5.1f} {moment_y[name] / area[name]:6.1f}) um")


def text_region(text, height, x, y):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height)
    return region.moved(db.Point(int(x * 1000), int(y * 1000)))


def draw(die, components, sizes, labels, macros, pins, out, pixel, caption):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    die_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    input_layer = layout.layer(102, 0)
    output_layer = layout.layer(103, 0)
    text_layer = layout.layer(104, 0)

    def box(layer, x0, y0, x1, y1):
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    x0, y0, x1, y1 = die
    box(die_layer, x0, y0, x1, y1)
    for name, label in labels.items():
        if name not in macros:
            box(unit_layers[UNIT_INDEX[label]], *box_of(components, sizes, name))
    for name in macros:
        box(macro_layer, *box_of(components, sizes, name))

    # pins as ticks into the core, so that 0.08 um pins show
    tick = 2.0
    for name, direction, x, y in pins:
        layer = input_layer if direction == "INPUT" else output_layer
        if x <= x0 + 1.0:
            box(layer, x0, y - 0.15, x0 + tick, y + 0.15)
        elif x >= x1 - 1.0:
            box(layer, x1 - tick, y - 0.15, x1, y + 0.15)
        elif y <= y0 + 1.0:
            box(layer, x - 0.15, y0, x + 0.15, y0 + tick)
        else:
            box(layer, x - 0.15, y1 - tick, x + 0.15, y1)

    # legend east of the die
    left = x1 + 6.0
    row = 5.6
    swatch = 4.0
    size = 2.6
    entries = [(unit_layers[index], name) for index, (name, _) in enumerate(UNITS)]
    entries += [(macro_layer, "SRAM macro"), (input_layer, "input pins"), (output_layer, "output pins")]
    y = y1 - 8.0
    top.shapes(text_layer).insert(text_region("nlc placement by unit", 3.6, left, y))
    y -= 1.6 * row
    for layer, name in entries:
        box(layer, left, y, left + swatch, y + swatch)
        top.shapes(text_layer).insert(text_region(name, size, left + swatch + 2.0, y + 0.6))
        y -= row
    y -= row
    for line in caption:
        top.shapes(text_layer).insert(text_region(line, 2.2, left, y))
        y -= row * 0.8
    width = left + 88.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    def show(layer, color, frame=None, fill=True, width_px=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color if frame is None else frame
        properties.dither_pattern = 0 if fill else 1
        properties.width = width_px
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    show(die_layer, 0xffffff, frame=0x000000, fill=False)
    for layer, (_, color) in zip(unit_layers, UNITS):
        show(layer, color, width_px=0)
    show(macro_layer, 0x000000, fill=False, width_px=3)
    show(input_layer, 0x0b7285, width_px=0)
    show(output_layer, 0xc2255c, width_px=0)
    show(text_layer, 0x000000, width_px=0)

    area = db.DBox(x0 - 2.0, y0 - 2.0, width, y1 + 2.0)
    pixels_x = int(round(area.width() / pixel))
    pixels_y = int(round(area.height() / pixel))
    view.save_image_with_options(out, pixels_x, pixels_y, 1, 1, 0, area, False)
    print(f"unit picture: {out}, {pixels_x} x {pixels_y} pixels at {pixel} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=0.2)
    parser.add_argument("--caption", action="append", default=[])
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    die, components, nets, pins = read_def(args.def_file)
    if not components or not nets:
        sys.exit(f"unit picture: no components or nets in {args.def_file}")
    missing = {master for master, *_ in components.values() if master not in sizes}
    if missing:
        sys.exit(f"unit picture: no LEF size for {' '.join(sorted(missing))}")
    macros = {name for name, (master, *_) in components.items() if master.startswith("fake")}
    labels, physical = propagate(components, nets, outputs)
    report(components, sizes, labels, macros)
    seeded = sum(1 for name in labels if seed_label(name))
    unassigned = sum(1 for label in labels.values() if label == "not assigned")
    print(f"units: {len(labels)} cells and macros, {seeded} by name, "
          f"{len(labels) - seeded - unassigned} by connection, {unassigned} not assigned, "
          f"{len(physical)} taps and end caps left out")
    if seeded == 0:
        sys.exit("unit picture: no instance name matches a unit")
    draw(die, components, sizes, labels, macros, pins, args.out, args.pixel, args.caption)


if __name__ == "__main__":
    main()
