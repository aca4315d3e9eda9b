# deliberate test bug: chains 2 and 5 crossed halfway, by swapping the scan
# inputs of their middle flops, for the scan shift check
import sys

import netlist_edit

source, target = sys.argv[1:3]
text, instances = netlist_edit.read(source)
loads = netlist_edit.loads(instances)


# flops of a chain in order, with the net on each scan input
def chain(number):
    flops = []
    nets = [f'scan_in[{number}]']
    while nets:
        found = []
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master = instances[name]['master']
                if pin == 'SI' and master.startswith('SDF'):
                    found.append((name, net))
                elif pin == 'A' and master.startswith(('BUF', 'INV')):
                    pending.append(instances[name]['pins']['Y'])
        if len(found) > 1:
            raise SystemExit(f'fault: chain {number} forks after {len(flops)} flops')
        if not found:
            break
        flops.append(found[0])
        nets = [instances[found[0][0]]['pins']['QN']]
    return flops


first = chain(2)
second = chain(5)
if min(len(first), len(second)) < 100:
    raise SystemExit(f'fault: chains of {len(first)} and {len(second)} flops')
middle = len(first) // 2
(first_flop, first_net), (second_flop, second_net) = first[middle], second[middle]
netlist_edit.write(target, text, instances,
                   pins=[(first_flop, 'SI', second_net), (second_flop, 'SI', first_net)])
print(f'fault: chains 2 and 5 crossed at flop {middle} ({first_flop} and {second_flop})')
