# deliberate test bug: shared functions of the fault scripts that damage a copy of the
# final netlist
import os
import re

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')


def read(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = dict(PIN.findall(body))
        instances[name.lstrip('\\')] = {'master': master, 'pins': pins, 'span': match.span()}
    return text, instances


def loads(instances):
    table = {}
    for name, instance in instances.items():
        for pin, net in instance['pins'].items():
            if pin not in ('Y', 'QN', 'CON', 'SN', 'GCLK'):
                table.setdefault(net, []).append((name, pin))
    return table


def drivers(instances):
    table = {}
    for name, instance in instances.items():
        for pin in ('Y', 'QN', 'CON', 'SN'):
            if pin in instance['pins']:
                table[instance['pins'][pin]] = name
    return table


# each edit names an instance, a pin and its new net, or a new master
def write(path, text, instances, pins=(), masters=()):
    edits = {}
    for name, pin, net in pins:
        edits.setdefault(name, {})[pin] = net
    new_masters = dict(masters)
    pieces = []
    position = 0
    for name in sorted(set(edits) | set(new_masters), key=lambda name: instances[name]['span'][0]):
        start, end = instances[name]['span']
        block = text[start:end]
        for pin, net in edits.get(name, {}).items():
            block, count = re.subn(rf'\.{pin}\(\s*[^()]*?\s*\)', f'.{pin}({net})', block)
            if count != 1:
                raise SystemExit(f'fault: pin {pin} of {name} found {count} times')
        if name in new_masters:
            old = instances[name]['master']
            block = block.replace(old, new_masters[name], 1)
        pieces.append(text[position:start])
        pieces.append(block)
        position = end
    pieces.append(text[position:])
    os.makedirs(os.path.dirname(path) or '.', exist_ok=True)
    with open(path, 'w') as file:
        file.write(''.join(pieces))
