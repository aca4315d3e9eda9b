#!/usr/bin/env python3
import argparse
import collections
import os
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction

TOP_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
NET_PROPERTIES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL",
                  "FIXEDBUMP", "FREQUENCY", "VOLTAGE"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class Unreadable(Exception):
    pass


findings = []


def fail(text):
    findings.append(text)
    print(f"FAIL lef: {text}")


def microns(value, units):
    return f"{float(Fraction(value) / units):.3f}"


def number(word, where):
    try:
        return Fraction(Decimal(word))
    except InvalidOperation:
        raise Unreadable(f"{word} in {where} is not a number")


def shape_text(layer, rect, units):
    return f"{layer} ({' '.join(microns(value, units) for value in rect)})"


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# technology: layer order and types, and the layers of each fixed via
def read_technology(path):
    layers = []
    types = {}
    vias = {}
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if via is None and words[0] == "LAYER" and len(words) == 2:
                layers.append(words[1])
            elif via is None and words[0] == "TYPE" and layers and layers[-1] not in types:
                types[layers[-1]] = words[1]
            elif via is None and words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via is not None and words[0] == "LAYER":
                vias[via].add(words[1])
            elif via is not None and words == ["END", via]:
                via = None
    if TOP_LAYER not in layers:
        raise Unreadable(f"{path} defines no layer {TOP_LAYER}")
    return layers, types, vias


# abstract
class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for word in line.split("#", 1)[0].split():
                    self.words.append((word, number))
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise Unreadable(f"{self.path} ends inside a statement")
        word, self.line = self.words[self.position]
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.words)

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def unknown(self, word, where):
        raise Unreadable(f"{self.path} line {self.line}: {word} in {where} is not understood")


def lef_value(word, units, tokens, off_grid):
    try:
        value = Fraction(Decimal(word)) * units
    except InvalidOperation:
        raise Unreadable(f"{tokens.path} line {tokens.line}: {word} is not a number")
    if value.denominator != 1:
        off_grid.append(word)
    return value


def read_geometry(tokens, units, where, off_grid):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            layer = tokens.statement()[0]
        elif word == "RECT":
            words = tokens.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) != 4:
                raise Unreadable(f"{tokens.path} line {tokens.line}: RECT in {where} is not understood")
            shapes.append((layer, normal(*[lef_value(word, units, tokens, off_grid) for word in words])))
        elif word == "CLASS" and where.startswith("pin"):
            tokens.statement()
        else:
            tokens.unknown(word, where)


def read_abstract(path, units):
    tokens = Tokens(path)
    macros = {}
    off_grid = []
    ended = False
    while not tokens.done():
        word = tokens.next()
        if ended:
            tokens.unknown(word, "the end of the library")
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "UNITS":
            while (word := tokens.next()) != "END":
                tokens.statement()
            if tokens.next() != "UNITS":
                tokens.unknown("END", "UNITS")
        elif word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name, units, off_grid)
        elif word == "END" and tokens.next() == "LIBRARY":
            ended = True
        else:
            tokens.unknown(word, "the library")
    if not ended:
        raise Unreadable(f"{path} has no END LIBRARY")
    return macros, off_grid


def read_macro(tokens, name, units, off_grid):
    macro = {"fields": {}, "pins": {}, "obs": [], "duplicates": []}
    while True:
        word = tokens.next()
        if word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro["fields"][word] = tokens.statement()
        elif word == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                macro["duplicates"].append(pin_name)
            macro["pins"][pin_name] = read_pin(tokens, pin_name, units, off_grid)
        elif word == "OBS":
            macro["obs"] += read_geometry(tokens, units, "OBS", off_grid)
        elif word == "END":
            if tokens.next() != name:
                tokens.unknown("END", f"macro {name}")
            return macro
        else:
            tokens.unknown(word, f"macro {name}")


def read_pin(tokens, name, units, off_grid):
    pin = {"DIRECTION": None, "USE": None, "shapes": []}
    while True:
        word = tokens.next()
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word] = " ".join(tokens.statement())
        elif word == "PORT":
            pin["shapes"] += read_geometry(tokens, units, f"pin {name}", off_grid)
        elif word == "END":
            if tokens.next() != name:
                tokens.unknown("END", f"pin {name}")
            return pin
        else:
            tokens.unknown(word, f"pin {name}")


# layout
class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.pins = {}
        self.stripes = collections.defaultdict(set)
        self.special_nets = set()
        self.nets = 0
        self.layer_nets = collections.defaultdict(set)
        self.via_nets = collections.defaultdict(set)


def statements(lines, path, section):
    words = []
    for number, line in lines:
        line_words = line.split()
        if line_words[:2] == ["END", section]:
            if words:
                raise Unreadable(f"{path} line {number}: END {section} inside a statement")
            return
        words += line_words
        if words and words[-1] == ";":
            if words[0] != "-":
                raise Unreadable(f"{path} line {number}: {words[0]} in {section} is not understood")
            yield words, number
            words = []
    raise Unreadable(f"{path} has no END {section}")


def read_point(words, index, previous):
    close = words.index(")", index)
    values = words[index + 1:close]
    if words[index] != "(" or len(values) != 2:
        raise ValueError(" ".join(words[index:close + 1]))
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


# one wire after ROUTED or NEW, up to the next NEW, property or the end
def read_wire(words, index, special, net, layout):
    layer = words[index]
    index += 1
    width = 0
    shape = None
    if special:
        width = int(words[index])
        index += 1
    points = []
    vias = []
    while True:
        word = words[index]
        if word == "(":
            point, index = read_point(words, index, points[-1] if points else (0, 0))
            if vias and vias[-1][1] == len(points) - 1 and special and layer == TOP_LAYER:
                raise ValueError(f"a {TOP_LAYER} special wire that goes on through a via")
            points.append(point)
        elif word == "+" and special and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        elif word in ("NEW", "+", ";"):
            break
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            point, index = read_point(words, index + 1, points[-1] if points else (0, 0))
            points.append(point)
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "DO" and special:
            index += 7
        else:
            vias.append((word, len(points) - 1))
            index += 1
            if words[index] in ORIENTS:
                index += 1
    layout.layer_nets[layer].add(net)
    for via, _ in vias:
        layout.via_nets[via].add(net)
    if special and layer == TOP_LAYER and shape == "STRIPE":
        # Special wires end flush at their points, without the half-width
        # extension that regular wires have.
        half = Fraction(width, 2)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 == x1:
                layout.stripes[net].add((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            elif y0 == y1:
                layout.stripes[net].add((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                raise ValueError(f"a diagonal {TOP_LAYER} stripe")
    return index


def read_net(words, special, layout):
    net = words[1]
    index = 2
    while True:
        word = words[index]
        if word == ";":
            return net
        if word == "(":
            index = words.index(")", index) + 1
        elif word == "+" and words[index + 1] in WIRE_KEYWORDS:
            index += 3 if words[index + 1] == "SHIELD" else 2
            index = read_wire(words, index, special, net, layout)
            while words[index] == "NEW":
                index = read_wire(words, index + 1, special, net, layout)
        elif word == "+" and words[index + 1] in NET_PROPERTIES:
            index += 3
        elif word == "+" and words[index + 1] == "PROPERTY":
            index += 4
        else:
            raise ValueError(f"{word} {words[index + 1] if index + 1 < len(words) else ''}".strip())


def read_pins_section(lines, path, section, layout):
    count = 0
    for words, number in statements(lines, path, section):
        count += 1
        name = words[1]
        pin = {"NET": None, "SPECIAL": False, "DIRECTION": None, "USE": None, "ports": []}
        port = None
        index = 2
        try:
            while words[index] != ";":
                if words[index] != "+":
                    raise ValueError(words[index])
                keyword = words[index + 1]
                if keyword in ("NET", "DIRECTION", "USE"):
                    pin[keyword] = words[index + 2]
                    index += 3
                elif keyword == "SPECIAL":
                    pin["SPECIAL"] = True
                    index += 2
                elif keyword == "PORT" or (keyword in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                    index += 2 if keyword == "PORT" else 0
                elif keyword == "LAYER":
                    layer = words[index + 2]
                    index += 3
                    if words[index] == "MASK":
                        index += 2
                    (x0, y0), index = read_point(words, index, (0, 0))
                    (x1, y1), index = read_point(words, index, (0, 0))
                    port["shapes"].append((layer, (x0, y0, x1, y1)))
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    point, index = read_point(words, index + 2, (0, 0))
                    orient = words[index]
                    if orient not in ORIENTS:
                        raise ValueError(orient)
                    port["place"] = (point, orient)
                    index += 1
                else:
                    raise ValueError(keyword)
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{path} pin {name} ending on line {number}: {error} is not understood")
        layout.pins[name] = pin
    return count


def read_nets_section(lines, path, section, layout):
    special = section == "SPECIALNETS"
    count = 0
    for words, number in statements(lines, path, section):
        count += 1
        try:
            net = read_net(words, special, layout)
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{path} net {words[1]} ending on line {number}: {error} is not understood")
        if special:
            layout.special_nets.add(net)
        else:
            layout.nets += 1
    return count


def read_vias_section(lines, path, section, layout):
    for words, number in statements(lines, path, section):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.add(words[index + 1])
        if not layers:
            raise Unreadable(f"{path} via {words[1]} on line {number} names no layers")
        layout.vias[words[1]] = layers
    return len(layout.vias)


def count_entries(lines, path, section, layout):
    return sum(1 for _ in statements(lines, path, section))


# sections whose entries the check does not use are counted only
SECTIONS = {"PINS": read_pins_section, "NETS": read_nets_section, "SPECIALNETS": read_nets_section,
            "VIAS": read_vias_section,
            "COMPONENTS": count_entries, "BLOCKAGES": count_entries, "NONDEFAULTRULES": count_entries,
            "REGIONS": count_entries, "GROUPS": count_entries}


def read_layout(path):
    layout = Layout()
    ended = False
    with open(path) as text:
        lines = ((number, line) for number, line in enumerate(text, 1) if line.strip())
        for number, line in lines:
            words = line.split()
            keyword = words[0]
            if ended:
                raise Unreadable(f"{path} line {number}: {keyword} after END DESIGN")
            if keyword.startswith("#") or keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS",
                                                      "GCELLGRID", "TECHNOLOGY", "HISTORY"):
                continue
            if keyword == "DESIGN":
                layout.design = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif keyword == "DIEAREA":
                values = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                layout.die = [tuple(values[index:index + 2]) for index in range(0, len(values), 2)]
            elif keyword == "ROW":
                read_row(words, path, number, layout)
            elif keyword in SECTIONS and len(words) == 3 and words[1].isdigit():
                count = SECTIONS[keyword](lines, path, keyword, layout)
                if count != int(words[1]):
                    raise Unreadable(f"{path} {keyword} declares {words[1]} entries and holds {count}")
            elif words == ["END", "DESIGN"]:
                ended = True
            else:
                raise Unreadable(f"{path} line {number}: {keyword} is not understood")
    if not ended:
        raise Unreadable(f"{path} has no END DESIGN")
    for field in ("design", "units", "die"):
        if getattr(layout, field) is None:
            raise Unreadable(f"{path} has no {field.upper()}")
    if not layout.rows:
        raise Unreadable(f"{path} has no ROW")
    return layout


def read_row(words, path, number, layout):
    try:
        site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if words[6] == "DO":
            columns, rows = int(words[7]), int(words[9])
            if words[10] == "STEP":
                step_x, step_y = int(words[11]), int(words[12])
    except (IndexError, ValueError):
        raise Unreadable(f"{path} line {number}: ROW is not understood")
    layout.rows.append((site, x, y, orient, columns, rows, step_x, step_y))


# pin order
def read_pin_order(path):
    with open(path) as text:
        lines = [(number, line.split()) for number, line in enumerate(text, 1)
                 if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1] != ["pin", "direction", "layer", "x_um", "y_um"]:
        raise Unreadable(f"{path} does not begin with the header line")
    entries = []
    for number, words in lines[1:]:
        try:
            if len(words) != 5:
                raise InvalidOperation
            entries.append((words[0], words[1], words[2], Fraction(Decimal(words[3])), Fraction(Decimal(words[4]))))
        except InvalidOperation:
            raise Unreadable(f"{path} line {number} is not understood")
    return entries


# checks
def check_outline(macro, name, layout):
    units = layout.units
    fields = macro["fields"]
    if name != layout.design:
        fail(f"macro {name} is not the layout's design {layout.design}")
    if fields.get("CLASS") != ["BLOCK"]:
        fail(f"macro class is {' '.join(fields.get('CLASS', ['missing']))}, not BLOCK")
    foreign = fields.get("FOREIGN")
    if not foreign:
        fail("macro has no FOREIGN")
    else:
        if foreign[0] != layout.design:
            fail(f"FOREIGN names {foreign[0]}, not {layout.design}")
        if len(foreign) > 1 and [number(word, "FOREIGN") for word in foreign[1:3]] != [0, 0]:
            fail(f"FOREIGN is at {' '.join(foreign[1:3])}, not 0 0")
        if len(foreign) > 3 and foreign[3] != "N":
            fail(f"FOREIGN is turned {foreign[3]}")
    origin = fields.get("ORIGIN")
    if origin and [number(word, "ORIGIN") for word in origin] != [0, 0]:
        fail(f"ORIGIN is {' '.join(origin)}, not 0 0")

    if len(layout.die) != 2:
        fail(f"DIEAREA has {len(layout.die)} points, not a rectangle")
        return None
    (x0, y0), (x1, y1) = layout.die
    width, height = x1 - x0, y1 - y0
    if (x0, y0) != (0, 0):
        fail(f"die lower left corner is at {microns(x0, units)} {microns(y0, units)}, not 0 0")
    size = fields.get("SIZE")
    if not size or len(size) != 3 or size[1] != "BY":
        fail("macro has no SIZE")
    else:
        lef_size = [number(size[0], "SIZE") * units, number(size[2], "SIZE") * units]
        if lef_size != [width, height]:
            fail(f"SIZE {size[0]} BY {size[2]} differs from the die of "
                 f"{microns(width, units)} x {microns(height, units)} um")

    sites = {row[0] for row in layout.rows}
    steps = {row[6] for row in layout.rows if row[4] > 1}
    levels = set()
    for site, x, y, orient, columns, rows, step_x, step_y in layout.rows:
        levels.update(y + step_y * index for index in range(rows))
    levels = sorted(levels)
    spacings = {upper - lower for lower, upper in zip(levels, levels[1:])}
    if len(sites) != 1 or len(steps) != 1 or not spacings:
        fail(f"rows have sites {sorted(sites)}, steps {sorted(steps)} and {len(levels)} levels")
        return None
    site, site_width, row_height = sites.pop(), steps.pop(), min(spacings)
    if any(spacing % row_height for spacing in spacings):
        fail(f"rows are spaced by {sorted(spacings)}, not a multiple of one height")
    if width % site_width:
        fail(f"die width {microns(width, units)} um is not a whole number of {microns(site_width, units)} um sites")
    if height % row_height:
        fail(f"die height {microns(height, units)} um is not a whole number of {microns(row_height, units)} um rows")
    if "SITE" in fields and fields["SITE"][0] != site:
        fail(f"SITE {fields['SITE'][0]} is not the rows' site {site}")
    return width, height, site, width // site_width, height // row_height


def is_supply(name, use):
    return name in SUPPLIES or use in ("POWER", "GROUND")


def layout_shapes(name, pin, units):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            fail(f"pin {name} is not placed in the layout")
            continue
        (x, y), orient = port["place"]
        turn = ORIENTS[orient]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corner0, corner1 = turn(x0, y0), turn(x1, y1)
            shapes.append((layer, normal(x + corner0[0], y + corner0[1], x + corner1[0], y + corner1[1])))
    return sorted(shapes)


def check_signal_pins(macro, layout):
    units = layout.units
    lef_pins = {name: pin for name, pin in macro["pins"].items() if not is_supply(name, pin["USE"])}
    def_pins = {name: pin for name, pin in layout.pins.items() if not is_supply(name, pin["USE"])}
    for name in macro["duplicates"]:
        fail(f"pin {name} is written twice in the LEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        fail(f"pin {name} of the layout is not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail(f"pin {name} of the LEF is not in the layout")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if not lef_pin["DIRECTION"] or not def_pin["DIRECTION"]:
            fail(f"pin {name} has no DIRECTION in the {'layout' if lef_pin['DIRECTION'] else 'LEF'}")
        elif lef_pin["DIRECTION"] != def_pin["DIRECTION"]:
            fail(f"pin {name} is {lef_pin['DIRECTION']} in the LEF and {def_pin['DIRECTION']} in the layout")
        # USE defaults to SIGNAL in both formats
        if (lef_pin["USE"] or "SIGNAL") != (def_pin["USE"] or "SIGNAL"):
            fail(f"pin {name} is USE {lef_pin['USE'] or 'SIGNAL'} in the LEF and {def_pin['USE'] or 'SIGNAL'} in the layout")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = layout_shapes(name, def_pin, units)
        if lef_shapes != def_shapes:
            fail(f"pin {name} is {', '.join(shape_text(*shape, units) for shape in lef_shapes) or 'empty'} in the LEF "
                 f"and {', '.join(shape_text(*shape, units) for shape in def_shapes) or 'empty'} in the layout")
    return lef_pins


def check_pin_order(entries, lef_pins, units):
    listed = set()
    for name, direction, layer, x, y in entries:
        if name in listed:
            fail(f"pin_order.txt lists {name} twice")
        listed.add(name)
        pin = lef_pins.get(name)
        if pin is None:
            fail(f"pin_order.txt lists {name}, which is not a signal pin of the LEF")
            continue
        if direction != pin["DIRECTION"]:
            fail(f"pin_order.txt gives {name} as {direction}, the LEF as {pin['DIRECTION']}")
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} rectangles in the LEF, pin_order.txt gives one place")
            continue
        lef_layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if layer != lef_layer:
            fail(f"pin_order.txt puts {name} on {layer}, the LEF on {lef_layer}")
        centre = (Fraction(x0 + x1, 2 * units), Fraction(y0 + y1, 2 * units))
        if abs(x - centre[0]) > Fraction(1, 2000) or abs(y - centre[1]) > Fraction(1, 2000):
            fail(f"pin_order.txt has {name} at {float(x):.3f} {float(y):.3f}, "
                 f"the LEF at {float(centre[0]):.3f} {float(centre[1]):.3f}")
    for name in sorted(set(lef_pins) - listed):
        fail(f"pin_order.txt lacks {name}")
    for above, below in zip(entries, entries[1:]):
        if below[4] > above[4]:
            fail(f"pin_order.txt lists {below[0]} at {float(below[4]):.3f} after {above[0]} "
                 f"at {float(above[4]):.3f}, not north to south")


def check_supplies(macro, layout):
    units = layout.units
    counts = {}
    for name, pin in macro["pins"].items():
        if is_supply(name, pin["USE"]) and name not in SUPPLIES:
            fail(f"supply pin {name} is neither VDD nor VSS")
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            fail(f"supply pin {name} is not in the LEF")
            continue
        if pin["USE"] != use:
            fail(f"supply pin {name} is USE {pin['USE']}, not {use}")
        layers = collections.Counter(layer for layer, _ in pin["shapes"] if layer != TOP_LAYER)
        for layer, count in sorted(layers.items()):
            fail(f"supply pin {name} has {counted(count, 'rectangle')} on {layer}")
        lef_rects = {rect for layer, rect in pin["shapes"] if layer == TOP_LAYER}
        def_rects = layout.stripes.get(name, set())
        if name not in layout.special_nets:
            fail(f"the layout has no special net {name}")
        elif not def_rects:
            fail(f"special net {name} has no {TOP_LAYER} stripes in the layout")
        only_lef, only_def = sorted(lef_rects - def_rects), sorted(def_rects - lef_rects)
        if only_lef or only_def:
            details = [f"{len(rects)} only in the {side}, first {shape_text(TOP_LAYER, rects[0], units)}"
                       for side, rects in (("LEF", only_lef), ("layout", only_def)) if rects]
            fail(f"supply pin {name} differs from the {TOP_LAYER} stripes of the layout, {' and '.join(details)}")
        counts[name] = len(lef_rects)
    return counts


def covers(rects, width, height):
    clipped = [(max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)) for x0, y0, x1, y1 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    edges = sorted({0, width} | {rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in clipped if x0 <= left and x1 >= right)
        reached = 0
        for y0, y1 in spans:
            if y0 > reached:
                return False
            reached = max(reached, y1)
        if reached < height:
            return False
    return True


def check_layers(macro, layout, technology, outline):
    layers, types, fixed_vias = technology
    above = set(layers[layers.index(TOP_LAYER) + 1:])
    routing = [layer for layer in layers[:layers.index(TOP_LAYER) + 1] if types.get(layer) == "ROUTING"]
    for name, pin in macro["pins"].items():
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            if layer not in layers:
                fail(f"pin {name} is on {layer}, which the technology does not define")
            elif layer in above:
                fail(f"pin {name} has shapes on {layer}")
    obs_layers = collections.defaultdict(list)
    for layer, rect in macro["obs"]:
        obs_layers[layer].append(rect)
    for layer in sorted(obs_layers):
        if layer not in layers:
            fail(f"OBS on {layer}, which the technology does not define")
        elif layer in above:
            fail(f"OBS has {counted(len(obs_layers[layer]), 'rectangle')} on {layer}")
    if outline:
        width, height = outline[:2]
        for layer in routing:
            if not covers(obs_layers.get(layer, []), width, height):
                fail(f"OBS on {layer} does not cover the die")

    for name, pin in layout.pins.items():
        for layer in sorted({layer for port in pin["ports"] for layer, _ in port["shapes"]} & above):
            fail(f"pin {name} of the layout has shapes on {layer}")
    via_layers = dict(fixed_vias)
    via_layers.update(layout.vias)
    unknown = sorted(set(layout.via_nets) - set(via_layers))
    if unknown:
        raise Unreadable(f"vias {' '.join(unknown[:5])} of the layout are defined neither in it nor in the technology")
    users = collections.defaultdict(set)
    for layer, nets in layout.layer_nets.items():
        if layer in above:
            users[layer] |= nets
    for via, nets in layout.via_nets.items():
        for layer in via_layers[via] & above:
            users[layer] |= nets
    for layer in sorted(users):
        nets = sorted(users[layer])
        fail(f"{layer} carries wires or vias of {counted(len(nets), 'net')} in the layout, first {nets[0]}")
    return [layer for layer in layers if layer in above], routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--pins-only", action="store_true",
                        help="hold only the outline, the signal pins and their order, as against another layout's LEF")
    args = parser.parse_args()

    try:
        for path in (args.lef, args.layout, args.pin_order, args.technology):
            if not os.path.isfile(path):
                raise Unreadable(f"no file {path}")
        technology = read_technology(args.technology)
        layout = read_layout(args.layout)
        macros, off_grid = read_abstract(args.lef, layout.units)
        entries = read_pin_order(args.pin_order)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL lef: {error}")
        return 2

    if len(macros) != 1:
        fail(f"the LEF holds {len(macros)} macros, not one")
        if not macros:
            print(f"FAIL lef: {len(findings)} findings")
            return 1
    name, macro = next(iter(macros.items()))
    if off_grid:
        fail(f"{counted(len(off_grid), 'LEF value')} off the {microns(1, layout.units)} um grid, first {off_grid[0]}")
    try:
        outline = check_outline(macro, name, layout)
        lef_pins = check_signal_pins(macro, layout)
        check_pin_order(entries, lef_pins, layout.units)
        if args.pins_only:
            if findings:
                print(f"FAIL pins: {len(findings)} findings against {args.lef}")
                return 1
            width, height = outline[:2]
            units = layout.units
            print(f"PASS pins: outline of {microns(width, units)} x {microns(height, units)} um and "
                  f"{len(lef_pins)} signal pins in place and order as in {args.lef}")
            return 0
        straps = check_supplies(macro, layout)
        above, routing = check_layers(macro, layout, technology, outline)
    except Unreadable as error:
        print(f"FAIL lef: {error}")
        return 2

    if findings:
        print(f"FAIL lef: {len(findings)} findings")
        return 1
    width, height, site, columns, rows = outline
    units = layout.units
    print(f"PASS lef: macro {name} of {microns(width, units)} x {microns(height, units)} um "
          f"({columns} {site} sites by {rows} rows), {len(lef_pins)} signal pins and their order, "
          f"{straps['VDD']} VDD and {straps['VSS']} VSS straps on {TOP_LAYER}, "
          f"OBS over the die on {routing[0]} to {routing[-1]}, nothing on {' '.join(above)} "
          f"in the LEF or in {layout.nets} nets and {len(layout.special_nets)} special nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
