# deliberate test bug: one gate in the cone of the cfg_out_valid register turned
# into another function with the same pins, for the proof of the final netlist
import sys

import netlist_edit

OTHER = {'AND2x2': 'OR2x2', 'OR2x2': 'AND2x2', 'NAND2x1': 'NOR2x1', 'NOR2x1': 'NAND2x1',
         'XOR2x2': 'XNOR2x2', 'XNOR2x2': 'XOR2x2'}

source, target = sys.argv[1:3]
text, instances = netlist_edit.read(source)
drivers = netlist_edit.drivers(instances)

# the gate nearest to the register's data input, breadth first
register = next((name for name in instances if name.startswith('u_config.cfg_out_valid$')), None)
if register is None:
    raise SystemExit(f'fault: no cfg_out_valid register in {source}')
queue = [instances[register]['pins']['D']]
seen = set()
changed = None
while queue and changed is None:
    net = queue.pop(0)
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    name = drivers[net]
    family, _, corner = instances[name]['master'].partition('_')
    if family in OTHER:
        changed = (name, f'{OTHER[family]}_{corner}')
    else:
        queue.extend(net for pin, net in instances[name]['pins'].items() if pin != 'Y')
if changed is None:
    raise SystemExit(f'fault: no gate to change before {register}')
netlist_edit.write(target, text, instances, masters=[changed])
print(f'fault: {changed[0]} changed from {instances[changed[0]]["master"]} to {changed[1]}')
