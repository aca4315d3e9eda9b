# deliberate test bug: the output of the first free spare NAND of a list
# connected to a signal net in a copy of the final DEF, for the spare check
import sys

import def_edit

spare_list, source, target = sys.argv[1:4]
names = [line.split()[0] for line in open(spare_list) if line.strip() and not line.startswith('#')]
nand = next((name for name in names if '_nand' in name), None)
if nand is None:
    raise SystemExit(f'fault: no spare NAND in {spare_list}')
design = def_edit.Design(source)
if design.net_of(nand, 'Y') is not None:
    raise SystemExit(f'fault: {nand} Y is connected already')
net = def_edit.signal_net(design)
design.attach(nand, 'Y', net)
design.write(target)
print(f'fault: {nand} Y drives {net}')
