import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

# masks that a change in the metal layers may touch, by the layer map's names
# V0 joins M1 to the cells' local interconnect and is drawn inside the cells
# only, so it is held with the base layers.
METAL = re.compile(r'M\d+')
VIA = re.compile(r'V[1-9]\d*')
LAYER_MAP = 'asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap'

parser = argparse.ArgumentParser(description='compare two GDS files layer by layer')
parser.add_argument('first')
parser.add_argument('second')
parser.add_argument('--layer-map', default=os.path.join(os.environ.get('PDK_ROOT', ''), LAYER_MAP),
                    help='layer map of the kit: NAME PURPOSE LAYER DATATYPE a line')
parser.add_argument('--out', required=True, help='list of the changed masks')
parser.add_argument('--threads', type=int, default=4)
parser.add_argument('--tile-um', type=float, default=20.0)
arguments = parser.parse_args()


def fail(message):
    print(f'FAIL masks: {message}')
    sys.exit(1)


def read_map(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read the layer map {path} ({error.strerror})')
    names = {}
    for number, line in enumerate(lines, 1):
        words = line.partition('#')[0].split()
        if not words:
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            fail(f'{path} line {number} cannot be read: "{line.strip()}"')
        key = (int(words[2]), int(words[3]))
        if key in names and names[key][0] != words[0]:
            fail(f'{path} names {key[0]}/{key[1]} both {names[key][0]} and {words[0]}')
        names[key] = (words[0], words[1])
    if not names:
        fail(f'the layer map {path} names no layers')
    return names


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f'cannot read {path} ({error})')
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f'{path} has {len(tops)} top cells')
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not tops[0].begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


# shapes of one layer in one file and not in the other, after merging
def polygons_apart(first, second, key):
    tiles = db.TilingProcessor()
    tiles.threads = arguments.threads
    tiles.tile_size(arguments.tile_um, arguments.tile_um)
    tiles.dbu = first[0].dbu
    for name, (layout, top, layers) in (('a', first), ('b', second)):
        if key in layers:
            tiles.input(name, top.begin_shapes_rec(layers[key]))
        else:
            tiles.input(name, db.Region())
    only_first = db.Region()
    only_second = db.Region()
    tiles.output('only_a', only_first)
    tiles.output('only_b', only_second)
    tiles.queue('_output(only_a, a - b); _output(only_b, b - a)')
    tiles.execute(f'layer {key[0]}/{key[1]}')
    return only_first.merged().count(), only_second.merged().count()


def texts(source, key):
    layout, top, layers = source
    found = Counter()
    if key not in layers:
        return found
    shapes = top.begin_shapes_rec(layers[key])
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


names = read_map(arguments.layer_map)
first = read_gds(arguments.first)
second = read_gds(arguments.second)
if first[0].dbu != second[0].dbu:
    fail(f'{arguments.first} is drawn in units of {first[0].dbu} um, {arguments.second} in {second[0].dbu} um')

# each layer of either file
rows = []
unnamed_same = []
for key in sorted(set(first[2]) | set(second[2])):
    only_first, only_second = polygons_apart(first, second, key)
    first_texts, second_texts = texts(first, key), texts(second, key)
    only_first += sum((first_texts - second_texts).values())
    only_second += sum((second_texts - first_texts).values())
    if key not in names:
        kind = 'unnamed'
    elif METAL.fullmatch(names[key][0]):
        kind = 'metal'
    elif VIA.fullmatch(names[key][0]):
        kind = 'via'
    else:
        kind = 'base'
    name = ' '.join(names.get(key, ('-',)))
    if only_first or only_second:
        rows.append((key, name, kind, only_first, only_second))
    elif kind == 'unnamed':
        unnamed_same.append(f'{key[0]}/{key[1]}')

# verdict
layers = len(set(first[2]) | set(second[2]))
base = [row for row in rows if row[2] == 'base']
unnamed = [row for row in rows if row[2] == 'unnamed']
if base or unnamed:
    parts = []
    if base:
        shown = ', '.join(f'{row[1]} {row[0][0]}/{row[0][1]}' for row in base[:6])
        parts.append(f'{len(base)} of them base layers ({shown}{", ..." if len(base) > 6 else ""})')
    if unnamed:
        shown = ', '.join(f'{row[0][0]}/{row[0][1]}' for row in unnamed)
        parts.append(f'{len(unnamed)} of them not in the layer map ({shown})')
    verdict = (f'FAIL masks: {len(rows)} of {layers} layers differ between {arguments.first} and {arguments.second}, '
               f'{" and ".join(parts)}')
elif rows:
    changed = ', '.join(dict.fromkeys(row[1].split()[0] for row in rows))
    verdict = (f'PASS masks: {len(rows)} of {layers} layers differ between {arguments.first} and {arguments.second}, '
               f'all of them metal or via layers ({changed})')
else:
    verdict = f'PASS masks: none of {layers} layers differs between {arguments.first} and {arguments.second}'

# list of the changed masks
# The kit's folder is named by its variable, so that the list reads the same
# wherever the kit is installed.
pdk_root = os.environ.get('PDK_ROOT', '')
shown_map = arguments.layer_map
if pdk_root and os.path.abspath(shown_map).startswith(os.path.abspath(pdk_root) + os.sep):
    shown_map = '$PDK_ROOT/' + os.path.relpath(os.path.abspath(shown_map), os.path.abspath(pdk_root))
os.makedirs(os.path.dirname(arguments.out) or '.', exist_ok=True)
with open(arguments.out, 'w') as file:
    file.write(f'# masks that differ between {arguments.first} (a) and {arguments.second} (b), '
               f'written by scripts/gds_layers.py with the layer map {shown_map}\n')
    file.write('# shapes are merged polygons and texts of the flattened top cell\n')
    file.write(f'{"layer":<8} {"name":<18} {"class":<8} {"only_in_a":>10} {"only_in_b":>10}\n')
    for key, name, kind, only_first, only_second in rows:
        layer = f'{key[0]}/{key[1]}'
        file.write(f'{layer:<8} {name:<18} {kind:<8} {only_first:>10} {only_second:>10}\n')
    if unnamed_same:
        file.write(f'# equal in both and not in the layer map: {" ".join(unnamed_same)}\n')
    file.write(verdict + '\n')
print(verdict)
sys.exit(1 if base or unnamed else 0)
