import argparse
import re
import sys
from collections import defaultdict
from decimal import Decimal

# spare kinds and the cells that serve as each
# The library has no multiplexer, so an AO22 serves as the mux kind.
KINDS = {
    'dff': r'DFFHQNx\d',
    'nand': r'NAND\d',
    'nor': r'NOR\d',
    'inv': r'INVx',
    'buf': r'BUFx',
    'mux': r'AO22x',
    'xor': r'XN?OR2x',
    'aoi': r'AOI\d',
    'oai': r'OAI\d',
    'tie': r'TIELOx',
}
NAME = re.compile(r'(spare(?:_[a-z]+)*_\d+_\d+)_([a-z]+)(\d*)')
LINE = re.compile(r'(\S+)\s+(\S+)\s+(-?\d+\.\d{3})\s+(-?\d+\.\d{3})\s+(\S+)')


def cell_kind(cell):
    for kind, pattern in KINDS.items():
        if re.match(rf'{pattern}\w*_ASAP7_75t_\w+$', cell):
            return kind
    return None


def name_parts(name):
    match = NAME.fullmatch(name)
    return (match[1], match[2]) if match else (None, None)


class ListError(Exception):
    pass


# entries of a spare list: name, cell, x and y in nm, module
def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ListError(f'cannot read the spare list {path} ({error.strerror})')
    entries = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith('#'):
            continue
        match = LINE.fullmatch(text)
        if not match:
            raise ListError(f'{path} line {number} cannot be read: "{text}"')
        name, cell, x_um, y_um, module = match.groups()
        if name in entries:
            raise ListError(f'{path} line {number} lists {name} a second time')
        entries[name] = (cell, int(Decimal(x_um) * 1000), int(Decimal(y_um) * 1000), module)
    if not entries:
        raise ListError(f'the spare list {path} holds no instances')
    return entries


# entries of a used list: name, cell, x and y in nm, module, spare name,
# net of each pin (None where open) and function
def read_used_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ListError(f'cannot read the used spare list {path} ({error.strerror})')
    entries = {}
    originals = set()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith('#'):
            continue
        words = text.split()
        bar = words.index('|') if '|' in words else -1
        match = LINE.fullmatch(' '.join(words[:5]))
        pins = [word.partition('=') for word in words[6:bar]]
        if bar < 6 or bar == len(words) - 1 or not match or not all(pin and net for pin, _, net in pins):
            raise ListError(f'{path} line {number} cannot be read: "{text}"')
        name, cell, x_um, y_um, module = match.groups()
        original = words[5]
        if name in entries:
            raise ListError(f'{path} line {number} lists {name} a second time')
        if original in originals:
            raise ListError(f'{path} line {number} uses the spare {original} a second time')
        connections = {}
        for pin, _, net in pins:
            if pin in connections:
                raise ListError(f'{path} line {number} gives pin {pin} of {name} twice')
            connections[pin] = None if net == '-' else net
        originals.add(original)
        entries[name] = {
            'cell': cell, 'x': int(Decimal(x_um) * 1000), 'y': int(Decimal(y_um) * 1000), 'module': module,
            'original': original, 'pins': connections, 'function': ' '.join(words[bar + 1:]),
        }
    if not entries:
        raise ListError(f'the used spare list {path} holds no instances')
    return entries


def microns(nm):
    return f'{nm / 1000:.3f}'


# direction and use of each cell pin
def read_lef(paths):
    cells = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
            elif macro and words[0] == 'PIN':
                pin = words[1]
                cells[macro][pin] = {'direction': None, 'use': 'SIGNAL'}
            elif macro and pin and words[0] in ('DIRECTION', 'USE'):
                cells[macro][pin][words[0].lower()] = words[1].rstrip(';')
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return cells


# statements of a DEF section, split at the semicolons that end them
def section(text, name, path):
    start = re.search(rf'^{name}\s+\d+\s*;', text, re.M)
    end = text.find(f'\nEND {name}', start.end()) if start else -1
    if end < 0:
        raise ListError(f'{path} has no {name} section')
    return text[start.end():end].split(';')


def read_def(path, used=()):
    try:
        text = open(path).read()
    except OSError as error:
        raise ListError(f'cannot read the layout {path} ({error.strerror})')
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    if not units:
        raise ListError(f'{path} gives no units')
    units = int(units[1])

    masters = {}
    spares = {}
    for statement in section(text, 'COMPONENTS', path):
        words = statement.split()
        if len(words) < 3 or words[0] != '-':
            continue
        masters[words[1]] = words[2]
        if not words[1].startswith('spare_') and words[1] not in used:
            continue
        place = re.search(r'\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\))?', statement)
        status = place[1] if place else 'UNPLACED'
        origin = None
        if place and place[2] is not None:
            x, y = int(place[2]) * 1000, int(place[3]) * 1000
            origin = (x // units, y // units) if x % units == 0 and y % units == 0 else 'off the nm grid'
        spares[words[1]] = {'cell': words[2], 'status': status, 'origin': origin}

    # only nets that touch a spare are kept
    nets = {}
    for statement in section(text, 'NETS', path):
        head, _, rest = statement.partition('+')
        words = head.split()
        if len(words) < 2 or words[0] != '-':
            continue
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        if any(instance in spares for instance, _ in pins):
            nets[words[1]] = {'pins': pins, 'clock': bool(re.search(r'\+\s*USE\s+CLOCK\b', '+' + rest))}
    return masters, spares, nets


class Layout:
    def __init__(self, masters, spares, nets, cells, clock_port):
        self.masters = masters
        self.spares = spares
        self.nets = nets
        self.cells = cells
        self.net_of = {}
        for net, value in nets.items():
            for pair in value['pins']:
                self.net_of[pair] = net
        for value in nets.values():
            value['clock'] = value['clock'] or any(
                instance == 'PIN' and pin == clock_port
                or instance not in spares and self.pin(instance, pin).get('use') == 'CLOCK'
                for instance, pin in value['pins'])

    def pin(self, instance, pin):
        return self.cells.get(self.masters.get(instance), {}).get(pin, {})


def placement(name, cell, x, y, layout):
    component = layout.spares.get(name)
    if component is None:
        return [f'{name} is listed but not in the layout']
    findings = []
    if component['cell'] != cell:
        findings.append(f'{name} is listed as {cell} and is {component["cell"]} in the layout')
    if component['status'] not in ('PLACED', 'FIXED') or not isinstance(component['origin'], tuple):
        findings.append(f'{name} is {component["status"].lower()} in the layout, '
                        f'origin {component["origin"] or "none"}')
    elif component['origin'] != (x, y):
        placed_x, placed_y = component['origin']
        findings.append(f'{name} is listed at {microns(x)} {microns(y)} um '
                        f'and placed at {microns(placed_x)} {microns(placed_y)} um')
    return findings


def check(entries, layout, used=None):
    used = used or {}
    findings = []

    # the list against the placed components
    for name, (cell, x, y, module) in sorted(entries.items()):
        name_module, kind = name_parts(name)
        if name_module is None:
            findings.append(f'{name} is not named spare_<column>_<row>_<kind><index>')
        elif name_module != module:
            findings.append(f'{name} is listed in module {module}, its name puts it in {name_module}')
        if kind is not None and kind != cell_kind(cell):
            findings.append(f'{name} is a {cell}, which is not a cell of the {kind} kind')
        findings.extend(placement(name, cell, x, y, layout))
    for name in sorted(set(layout.spares) - set(entries) - set(used)):
        findings.append(f'{name} ({layout.spares[name]["cell"]}) is in the layout but not listed')

    # one tie cell a module
    ties = defaultdict(list)
    modules = set()
    for name, (cell, _, _, module) in entries.items():
        modules.add(module)
        if cell_kind(cell) == 'tie':
            ties[module].append(name)
    for name, entry in used.items():
        modules.add(entry['module'])
        if cell_kind(entry['cell']) == 'tie':
            ties[entry['module']].append(name)
    for module in sorted(modules):
        if len(ties[module]) != 1:
            findings.append(f'module {module} has {len(ties[module])} tie cells')

    # every input on its own tie cell, every output open
    # A used spare may keep inputs on a tie net, where its list says so.
    for name, (_, _, _, module) in sorted(entries.items()):
        if name not in layout.spares:
            continue
        cell = layout.spares[name]['cell']
        if cell not in layout.cells:
            findings.append(f'{name}: no LEF view of {cell}')
            continue
        tie = ties[module][0] if len(ties[module]) == 1 else None
        tie_pin = (tie, tie_output(layout, tie)) if tie in layout.spares else None
        for pin, view in sorted(layout.cells[cell].items()):
            if view['use'] in ('POWER', 'GROUND'):
                continue
            net = layout.net_of.get((name, pin))
            if view['direction'] == 'INPUT':
                if net is None:
                    findings.append(f'{name} {pin} is unconnected')
                    continue
                if tie_pin is None or tie_pin not in layout.nets[net]['pins']:
                    findings.append(f'{name} {pin} is on {net}, which the tie cell of {module} does not drive')
                if layout.nets[net]['clock']:
                    findings.append(f'{name} {pin} is on the clock net {net}')
            elif view['direction'] == 'OUTPUT' and net is not None:
                others = [pair for pair in layout.nets[net]['pins'] if pair != (name, pin)]
                if name == tie:
                    others = [(instance, other) for instance, other in others
                              if (instance not in entries or entries[instance][3] != module
                                  or layout.pin(instance, other).get('direction') != 'INPUT')
                              and (instance not in used or used[instance]['pins'].get(other) != net)]
                if others:
                    instance, other = others[0]
                    more = f' and {len(others) - 1} more' if len(others) > 1 else ''
                    findings.append(f'{name} {pin} drives {net}, which reaches {instance} {other}{more}')
    return findings, len(modules)


# used spares against the layout and the free list
def check_used(used, entries, layout):
    findings = []
    for name, entry in sorted(used.items()):
        cell, original = entry['cell'], entry['original']
        module, kind = name_parts(original)
        if module is None:
            findings.append(f'{name} uses {original}, which is not named spare_<column>_<row>_<kind><index>')
        elif module != entry['module']:
            findings.append(f'{name} is listed in module {entry["module"]}, its spare {original} is in {module}')
        if kind is not None and kind != cell_kind(cell):
            findings.append(f'{name} is a {cell}, which is not a cell of the {kind} kind')
        if name in entries or original in entries:
            findings.append(f'{name} ({original}) is in the used list and the free list')
        if original != name and original in layout.masters:
            findings.append(f'{name} uses {original}, which is still in the layout')
        findings.extend(placement(name, cell, entry['x'], entry['y'], layout))
        if name not in layout.spares or layout.spares[name]['cell'] != cell:
            continue
        if cell not in layout.cells:
            findings.append(f'{name}: no LEF view of {cell}')
            continue
        pins = {pin for pin, view in layout.cells[cell].items() if view['use'] not in ('POWER', 'GROUND')}
        for pin in sorted(pins | set(entry['pins'])):
            if pin not in pins:
                findings.append(f'{name} is listed with a pin {pin}, which {cell} does not have')
            elif pin not in entry['pins']:
                findings.append(f'{name} {pin} is not listed')
            elif layout.net_of.get((name, pin)) != entry['pins'][pin]:
                findings.append(f'{name} {pin} is on {layout.net_of.get((name, pin)) or "no net"}, '
                                f'listed on {entry["pins"][pin] or "no net"}')
    return findings


# both lists against the released list of the revision whose spares are used
def check_base(base, base_path, entries, used):
    findings = []
    found = {name: (cell, x, y, module) for name, (cell, x, y, module) in entries.items()}
    for name, entry in used.items():
        found.setdefault(entry['original'], (entry['cell'], entry['x'], entry['y'], entry['module']))
    for name, listed in sorted(base.items()):
        if name not in found:
            findings.append(f'{name} of {base_path} is in neither list')
        elif found[name] != listed:
            cell, x, y, _ = found[name]
            findings.append(f'{name} is listed as {cell} at {microns(x)} {microns(y)} um, {base_path} '
                            f'has {listed[0]} at {microns(listed[1])} {microns(listed[2])} um')
    for name in sorted(set(found) - set(base)):
        findings.append(f'{name} is not a spare of {base_path}')
    return findings


# distance from each register to the nearest spare module
# A register is a flop of the layout that is not a spare; a module is the
# group of spare cells that share a module name. The distance runs from a
# register's origin to the origin of the nearest cell of any module.
REGISTER = re.compile(r'(DFF|SDF)\w*_ASAP7_75t_\w+$')


def read_registers(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ListError(f'cannot read the layout {path} ({error.strerror})')
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    if not units:
        raise ListError(f'{path} gives no units')
    units = int(units[1])
    registers = {}
    for statement in section(text, 'COMPONENTS', path):
        words = statement.split()
        if len(words) < 3 or words[0] != '-' or words[1].startswith('spare_') or not REGISTER.match(words[2]):
            continue
        place = re.search(r'\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        if not place:
            raise ListError(f'{path}: register {words[1]} is not placed')
        registers[words[1]] = (int(place[1]) * 1000 // units, int(place[2]) * 1000 // units)
    if not registers:
        raise ListError(f'{path} holds no registers')
    return registers


def reach(registers, entries, used):
    points = [(x, y) for _, x, y, _ in entries.values()]
    points += [(entry['x'], entry['y']) for entry in used.values()]
    if not points:
        raise ListError('no spare cells to measure from')
    # a grid of 10 um buckets keeps the search short
    bucket = 10000
    grid = defaultdict(list)
    for x, y in points:
        grid[(x // bucket, y // bucket)].append((x, y))
    worst, worst_name = -1, None
    for name, (x, y) in registers.items():
        best = None
        ring = 0
        while best is None or (ring - 1) * bucket <= best:
            cx, cy = x // bucket, y // bucket
            for i in range(cx - ring, cx + ring + 1):
                for j in range(cy - ring, cy + ring + 1):
                    if max(abs(i - cx), abs(j - cy)) != ring:
                        continue
                    for px, py in grid.get((i, j), ()):
                        distance = ((px - x) ** 2 + (py - y) ** 2) ** 0.5
                        best = distance if best is None else min(best, distance)
            ring += 1
            if ring > 100:
                break
        if best > worst:
            worst, worst_name = best, name
    return worst, worst_name


def tie_output(layout, tie):
    pins = layout.cells.get(layout.spares[tie]['cell'], {})
    outputs = [pin for pin, view in pins.items() if view['direction'] == 'OUTPUT']
    return outputs[0] if len(outputs) == 1 else None


def main():
    parser = argparse.ArgumentParser(description='hold a spare list to a layout')
    parser.add_argument('spare_list')
    parser.add_argument('layout_def')
    parser.add_argument('--lef', action='append', required=True, help='cell LEF, once a file')
    parser.add_argument('--clock-port', default='clk')
    parser.add_argument('--used', help='list of the spares that a change in the metal layers uses')
    parser.add_argument('--base', help='released spare list of the layout that the change was made on')
    parser.add_argument('--reach', type=float, help='largest distance in um from any register to a spare cell')
    parser.add_argument('--measure', action='store_true',
                        help='only report the largest distance from any register to a spare cell')
    arguments = parser.parse_args()
    if bool(arguments.used) != bool(arguments.base):
        print('FAIL spares: a used list needs the released list it was taken from, and the other way round')
        return 1

    try:
        entries = read_list(arguments.spare_list)
        used = read_used_list(arguments.used) if arguments.used else {}
        base = read_list(arguments.base) if arguments.base else {}
        masters, spares, nets = read_def(arguments.layout_def, used)
        cells = read_lef(arguments.lef)
    except ListError as error:
        print(f'FAIL spares: {error}')
        return 1
    except OSError as error:
        print(f'FAIL spares: cannot read {error.filename} ({error.strerror})')
        return 1

    if arguments.measure or arguments.reach is not None:
        try:
            worst, worst_name = reach(read_registers(arguments.layout_def), entries, used)
        except ListError as error:
            print(f'FAIL spares: {error}')
            return 1
        distance = f'the largest distance from a register to a spare cell is {worst / 1000:.1f} um ({worst_name})'
        if arguments.measure:
            print(f'spares: {distance} in {arguments.layout_def}')
            return 0

    layout = Layout(masters, spares, nets, cells, arguments.clock_port)
    findings, modules = check(entries, layout, used)
    if arguments.reach is not None and worst > arguments.reach * 1000:
        findings.insert(0, f'{distance}, above {arguments.reach:.1f} um')
    if used:
        findings += check_used(used, entries, layout)
        findings += check_base(base, arguments.base, entries, used)
    if findings:
        count = f'{len(findings)} finding{"s" if len(findings) > 1 else ""}'
        lists = f'{arguments.spare_list} and {arguments.used}' if used else arguments.spare_list
        print(f'FAIL spares: {count} in {lists} against {arguments.layout_def}')
        for finding in findings[:10]:
            print(f'  {finding}')
        if len(findings) > 10:
            print(f'  and {len(findings) - 10} more')
        return 1
    flops = sum(1 for cell, _, _, _ in entries.values() if cell_kind(cell) == 'dff')
    if not used:
        within = f'; {distance}, at most {arguments.reach:.1f}' if arguments.reach is not None else ''
        print(f'PASS spares: {len(entries)} cells in {modules} modules, {flops} of them flops, placed as listed in '
              f'{arguments.spare_list}, each input on its own tie cell, each output open, no spare on a clock net'
              f'{within}')
        return 0
    used_flops = sum(1 for entry in used.values() if cell_kind(entry['cell']) == 'dff')
    print(f'PASS spares: the {len(base)} spares of {arguments.base} in {modules} modules, {len(entries)} free '
          f'and {len(used)} used, {flops} and {used_flops} of them flops; the free ones placed as listed in '
          f'{arguments.spare_list}, each input on its own tie cell, each output open, none on a clock net; '
          f'the used ones placed and connected as listed in {arguments.used}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
