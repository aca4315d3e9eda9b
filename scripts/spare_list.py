import argparse
import sys
from decimal import Decimal

from check_spares import ListError, name_parts, read_def, read_lef

parser = argparse.ArgumentParser(description='write the spare list of a final layout')
parser.add_argument('layout_def')
parser.add_argument('output')
parser.add_argument('--eco', help='spares that a change in the metal layers uses: INSTANCE ORIGINAL_INSTANCE FUNCTION')
parser.add_argument('--used', help='where the list of the used spares is written')
parser.add_argument('--lef', action='append', default=[], help='cell LEF for the pins of used spares, once a file')
arguments = parser.parse_args()
if bool(arguments.eco) != bool(arguments.used) or bool(arguments.eco) != bool(arguments.lef):
    sys.exit('spare list: --eco, --used and --lef go together')


def fail(message):
    sys.exit(f'spare list: {message}')


# used spares of a change, by their name in the layout
def read_eco(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path} ({error.strerror})')
    used = {}
    originals = set()
    for number, line in enumerate(lines, 1):
        words = line.partition('#')[0].split()
        if not words:
            continue
        if len(words) < 3:
            fail(f'{path} line {number} gives no function: "{line.strip()}"')
        name, original = words[:2]
        if name in used or original in originals:
            fail(f'{path} line {number} names {name if name in used else original} a second time')
        if name_parts(original)[0] is None:
            fail(f'{path} line {number}: {original} is not named as a spare')
        used[name] = (original, ' '.join(words[2:]))
        originals.add(original)
    if not used:
        fail(f'{path} names no used spare')
    return used


used = read_eco(arguments.eco) if arguments.eco else {}
try:
    _, spares, nets = read_def(arguments.layout_def, used)
except ListError as error:
    fail(error)
if not spares:
    fail(f'no spare_ cells in {arguments.layout_def}')


def place(name, component):
    if component['status'] not in ('PLACED', 'FIXED') or not isinstance(component['origin'], tuple):
        fail(f'{name} is {component["status"].lower()}, origin {component["origin"] or "none"}')
    x, y = (Decimal(value) / 1000 for value in component['origin'])
    return f'{x:.3f} {y:.3f}'


# free spares
rows = []
for name in sorted(spares):
    if name in used:
        continue
    component = spares[name]
    module, _ = name_parts(name)
    if module is None:
        fail(f'{name} is not named spare_<column>_<row>_<kind><index>')
    rows.append(f'{name} {component["cell"]} {place(name, component)} {module}\n')

# used spares with the net on each signal pin, open pins as -
used_rows = []
if used:
    try:
        cells = read_lef(arguments.lef)
    except OSError as error:
        fail(f'cannot read {error.filename} ({error.strerror})')
    pins = {}
    for net, value in nets.items():
        for instance, pin in value['pins']:
            if instance in used:
                pins.setdefault(instance, {})[pin] = net
    for name, (original, function) in sorted(used.items()):
        if name not in spares:
            fail(f'{arguments.eco} names {name}, which is not in {arguments.layout_def}')
        if original != name and original in spares:
            fail(f'{arguments.eco} renames {original} to {name}, and {original} is still in {arguments.layout_def}')
        component = spares[name]
        views = cells.get(component['cell'])
        if views is None:
            fail(f'no LEF view of {component["cell"]}, the cell of {name}')
        connected = pins.get(name, {})
        signals = {pin for pin, view in views.items() if view['use'] not in ('POWER', 'GROUND')}
        if set(connected) - signals:
            fail(f'{name} has nets on {", ".join(sorted(set(connected) - signals))}, '
                 f'which are no signal pins of {component["cell"]}')
        connections = ' '.join(f'{pin}={connected.get(pin, "-")}' for pin in sorted(signals))
        used_rows.append(f'{name} {component["cell"]} {place(name, component)} {name_parts(original)[0]} {original} '
                         f'{connections} | {function}\n')

with open(arguments.output, 'w') as file:
    if used:
        file.write(f'# written by make from the final layout {arguments.layout_def} by scripts/spare_list.py, '
                   f'without the spares that {arguments.eco} names as used\n')
    else:
        file.write(f'# written by make from the final layout {arguments.layout_def} by scripts/spare_list.py\n')
    file.write('# instance cell x_um y_um module\n')
    file.writelines(rows)
print(f'spare list: {len(rows)} cells of {arguments.layout_def} in {arguments.output}')
if used:
    with open(arguments.used, 'w') as file:
        file.write(f'# written by make from the final layout {arguments.layout_def} and {arguments.eco} '
                   f'by scripts/spare_list.py\n')
        file.write('# instance cell x_um y_um module spare pin=net... | function\n')
        file.writelines(used_rows)
    print(f'spare list: {len(used_rows)} used cells of {arguments.layout_def} in {arguments.used}')
