import argparse
import re
import sys
from collections import defaultdict

import liberty
from check_spares import ListError, cell_kind, name_parts, read_list, read_used_list

parser = argparse.ArgumentParser(description='trace the scan chains of a flat netlist')
parser.add_argument('netlist')
parser.add_argument('liberty_list', help='file with one Liberty path a line')
parser.add_argument('folder', help='where the testbench include and the empty physical cells are written')
parser.add_argument('--chains', type=int, default=8)
parser.add_argument('--scan-in', default='scan_in')
parser.add_argument('--scan-out', default='scan_out')
parser.add_argument('--scan-enable-pin', default='SE')
parser.add_argument('--scan-data-pin', default='SI')
parser.add_argument('--order', help='file for the flops of each chain in shift order')
parser.add_argument('--spares', help='spare list, whose flops are exempt from the chains')
parser.add_argument('--spares-used', help='list of the spares that a change uses, whose flops are exempt too')
arguments = parser.parse_args()


def fail(message):
    print(f'FAIL scan shift: {message}')
    sys.exit(1)


# netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read the netlist ({error.strerror}: {path})')
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(('//', '/*'))]
    tokens.append('')
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(token):
        if take() != token:
            context = ' '.join(tokens[max(position - 6, 0):position + 4])
            fail(f'cannot parse the netlist near "{context}"')

    def bits():
        token = take()
        if token == '{':
            nets = bits()
            while take() == ',':
                nets.extend(bits())
            return nets
        name = token[1:] if token.startswith('\\') else token
        if "'" in name:
            return ['constant ' + name]
        if tokens[position] == '[':
            take()
            name = f'{name}[{take()}]'
            expect(']')
        return [name]

    instances = []
    ports = {}
    aliases = []
    modules = 0
    while tokens[position]:
        keyword = take()
        if keyword == 'module':
            modules += 1
            while take() != ';':
                pass
        elif keyword in ('input', 'output', 'inout', 'wire'):
            indices = [None]
            if tokens[position] == '[':
                take()
                high = int(take())
                expect(':')
                low = int(take())
                expect(']')
                indices = range(min(low, high), max(low, high) + 1)
            while True:
                name = take().lstrip('\\')
                if keyword != 'wire':
                    for index in indices:
                        ports[name if index is None else f'{name}[{index}]'] = keyword
                if take() == ';':
                    break
        elif keyword == 'assign':
            left = bits()
            expect('=')
            right = bits()
            expect(';')
            if len(left) != len(right):
                fail('an assign of unequal widths in the netlist')
            aliases.extend(zip(left, right))
        elif keyword != 'endmodule':
            name = take().lstrip('\\')
            expect('(')
            pins = {}
            while tokens[position] == '.':
                take()
                pin = take()
                expect('(')
                pins[pin] = bits() if tokens[position] != ')' else []
                expect(')')
                if tokens[position] == ',':
                    take()
            expect(')')
            expect(';')
            instances.append((keyword, name, pins))
    if modules != 1:
        fail(f'{modules} modules in the netlist, where the flat top alone was expected')
    return instances, ports, aliases


if arguments.spares_used and not arguments.spares:
    fail(f'the used spare list {arguments.spares_used} comes without the free one')
instances, ports, aliases = read_netlist(arguments.netlist)
spares = {}
used = {}
try:
    if arguments.spares:
        spares = read_list(arguments.spares)
    if arguments.spares_used:
        used = read_used_list(arguments.spares_used)
except ListError as error:
    fail(error)
paths = [line.strip() for line in open(arguments.liberty_list) if line.strip()]
cells = liberty.read(paths)

# nets joined by assigns
root = {}


def find(name):
    while root.get(name, name) != name:
        name = root[name]
    return name


for left, right in aliases:
    root[find(left)] = find(right)

# cell roles from Liberty
# Taps, fill and decaps have no Liberty view and no pins. They simulate as
# empty modules.
unknown = sorted({master for master, _, pins in instances if pins and master not in cells})
if unknown:
    fail(f'no Liberty cell for {", ".join(unknown[:5])}')
physical = sorted({master for master, _, pins in instances if not pins and master not in cells})


def transfer(cell, output, values):
    function = cell.pins[output].get('function')
    if function is None:
        return None
    return liberty.evaluate(function, values)


# A follower is a one-input cell whose output is its input or its complement.
def follower(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.sequential() or len(inputs) != 1 or len(outputs) != 1:
        return None
    low = transfer(cell, outputs[0], {inputs[0]: 0})
    high = transfer(cell, outputs[0], {inputs[0]: 1})
    if low is None or low == high:
        return None
    return inputs[0], outputs[0], high is False


# With the scan enable high, the state takes the scan input or its complement,
# and each output shows the state or its complement.
def scan_flop(cell):
    if len(cell.states) != 1 or cell.states[0]['kind'] != 'ff':
        return None
    state = cell.states[0]
    enable = arguments.scan_enable_pin
    data = arguments.scan_data_pin
    if cell.direction(enable) != 'input' or cell.direction(data) != 'input':
        return None
    taken = {}
    for scan_value in (0, 1):
        results = set()
        for other in range(1 << len(cell.inputs())):
            values = {pin: (other >> index) & 1 for index, pin in enumerate(cell.inputs())}
            values[enable] = 1
            values[data] = scan_value
            results.add(liberty.evaluate(state['next_state'], values))
        if len(results) != 1:
            fail(f'{cell.name}: the state depends on more than {data} while {enable} is high')
        taken[scan_value] = results.pop()
    if taken[0] == taken[1]:
        fail(f'{cell.name}: the state ignores {data} while {enable} is high')
    outputs = {}
    for output in cell.outputs():
        state_values = {state['variables'][0]: taken[1], state['variables'][1]: not taken[1]}
        shown = transfer(cell, output, state_values)
        if shown is None:
            fail(f'{cell.name}: output {output} has no function')
        outputs[output] = not shown
    return outputs, not taken[1]


followers = {}
scan_flops = {}
state_inverts = {}
sequential = set()
for name, cell in cells.items():
    if cell.sequential() and 'clock_gating_integrated_cell' not in cell.attributes:
        sequential.add(name)
    role = follower(cell)
    if role:
        followers[name] = role
    role = scan_flop(cell)
    if role:
        scan_flops[name], state_inverts[name] = role

# loads of each net
loads = defaultdict(list)
flops = {}
for master, name, pins in instances:
    cell = cells.get(master)
    if cell is None:
        continue
    if master in sequential:
        flops[name] = (master, pins)
    for pin, nets in pins.items():
        if cell.direction(pin) == 'input':
            for net in nets:
                loads[find(net)].append((master, name, pin, pins))
output_ports = defaultdict(list)
for port, direction in ports.items():
    if direction == 'output' and port.startswith(f'{arguments.scan_out}['):
        output_ports[find(port)].append(port)


# The chain is followed through buffers and inverters to the next scan input
# or a scan output. Other loads, output ports among them, are the flop's
# functional fanout.
def next_stops(start_nets):
    stops = []
    pending = list(start_nets)
    seen = set()
    while pending:
        net, inverted = pending.pop()
        net = find(net)
        if net in seen:
            continue
        seen.add(net)
        for port in output_ports.get(net, []):
            stops.append(('port', port, inverted))
        for master, name, pin, pins in loads.get(net, []):
            if master in scan_flops and pin == arguments.scan_data_pin:
                stops.append(('flop', name, inverted))
            elif master in followers:
                input_pin, output_pin, inverts = followers[master]
                for output_net in pins.get(output_pin, []):
                    pending.append((output_net, inverted != inverts))
    return stops


chain_of = {}
lengths = []
inversions = []
order = []
for chain in range(arguments.chains):
    start = f'{arguments.scan_in}[{chain}]'
    end = f'{arguments.scan_out}[{chain}]'
    if ports.get(start) != 'input' or ports.get(end) != 'output':
        fail(f'no ports {start} and {end}')
    nets = [(start, False)]
    length = 0
    while True:
        stops = next_stops(nets)
        if len(stops) != 1:
            fail(f'chain {chain} reaches {len(stops)} scan inputs or ports after {length} flops: '
                 f'{[stop[1] for stop in stops][:4]}')
        kind, name, inverted = stops[0]
        if kind == 'port':
            if name != end:
                fail(f'chain {chain} ends at {name} after {length} flops')
            break
        if name in chain_of:
            fail(f'{name} is reached by chain {chain_of[name]} and chain {chain}')
        chain_of[name] = chain
        length += 1
        master, pins = flops[name]
        order.append((chain, length, name, inverted != state_inverts[master]))
        nets = []
        for output, output_inverts in scan_flops[master].items():
            for net in pins.get(output, []):
                nets.append((net, inverted != output_inverts))
    lengths.append(length)
    inversions.append(inverted)

# spare flops
# Exactly the listed instances are exempt, and each must be in the netlist
# as listed, so that a stale list fails.
exempt = set()
masters = {name: master for master, name, _ in instances}
if arguments.spares:
    for name, (cell, _, _, _) in sorted(spares.items()):
        if name not in masters:
            fail(f'spare list {arguments.spares} names {name}, which is not in the netlist')
        if masters[name] != cell:
            fail(f'spare list {arguments.spares} lists {name} as {cell}, the netlist has {masters[name]}')
        if cell_kind(cell) is None:
            fail(f'spare list {arguments.spares} lists {name}, a {cell}, which is no spare kind')
        if name_parts(name)[0] is None:
            fail(f'spare list {arguments.spares} lists {name}, which is not named as a spare')
        if name in flops:
            exempt.add(name)

# A used spare flop is renamed to its register, and the list gives the name
# as the DEF does, with a backslash before each bracket.
used_exempt = set()
for listed, entry in sorted(used.items()):
    name = re.sub(r'\\(.)', r'\1', listed)
    cell = entry['cell']
    if name not in masters:
        fail(f'used spare list {arguments.spares_used} names {name}, which is not in the netlist')
    if masters[name] != cell:
        fail(f'used spare list {arguments.spares_used} lists {name} as {cell}, the netlist has {masters[name]}')
    if cell_kind(cell) is None:
        fail(f'used spare list {arguments.spares_used} lists {name}, a {cell}, which is no spare kind')
    if name_parts(entry['original'])[0] is None:
        fail(f'used spare list {arguments.spares_used} gives {entry["original"]} for {name}, '
             f'which is not named as a spare')
    if name in flops:
        used_exempt.add(name)
both = sorted(set(spares) & set(used))
if both:
    fail(f'{both[0]} is in both spare lists')
exempt |= used_exempt

off_chain = sorted(set(flops) - set(chain_of) - exempt)
if off_chain and arguments.spares:
    fail(f'{len(off_chain)} of {len(flops) - len(exempt)} flops outside the spare list on no chain, '
         f'such as {", ".join(off_chain[:3])}')
if off_chain:
    fail(f'{len(off_chain)} of {len(flops)} flops on no chain, such as {", ".join(off_chain[:3])}')
chained = len(flops) - len(exempt)
if sum(lengths) != chained:
    fail(f'chains hold {sum(lengths)} flops, the netlist {chained}')

with open(f'{arguments.folder}/physical_cells.v', 'w') as file:
    file.write(f'// generated by scripts/scan_chains.py from {arguments.netlist}\n')
    for master in physical:
        file.write(f'module {master};\nendmodule\n')
with open(f'{arguments.folder}/scan_chains.svh', 'w') as file:
    file.write(f'// generated by scripts/scan_chains.py from {arguments.netlist}\n')
    file.write(f'localparam int CHAINS = {arguments.chains};\n')
    file.write(f'localparam int FLOPS = {chained};\n')
    file.write(f'localparam int LONGEST = {max(lengths)};\n')
    file.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    file.write(f"localparam bit INVERTS [CHAINS] = '{{{', '.join(str(int(value)) for value in inversions)}}};\n")
if arguments.order:
    with open(arguments.order, 'w') as file:
        file.write(f'# scan chains of {arguments.netlist} in shift order, written by make handoff\n')
        file.write('# inverted: the flop state, shown on QN, is the complement of the bit shifted in at scan_in\n')
        file.write('chain position flop inverted\n')
        for chain, position, name, inverted in order:
            file.write(f'{chain} {position} {name} {int(inverted)}\n')
print(f'scan chains: {chained} flops, each on exactly one of {arguments.chains} chains, '
      f'lengths {" ".join(map(str, lengths))}, '
      f'inverting {" ".join(str(chain) for chain in range(arguments.chains) if inversions[chain]) or "none"}')
if arguments.spares:
    print(f'scan chains: {len(exempt - used_exempt)} spare flops exempted, on no chain, '
          f'of {len(spares)} cells in {arguments.spares}')
if arguments.spares_used:
    print(f'scan chains: {len(used_exempt)} used spare flops exempted, on no chain, '
          f'of {len(used)} cells in {arguments.spares_used}')
