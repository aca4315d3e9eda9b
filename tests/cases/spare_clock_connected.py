# deliberate test bug: the clock pin of the first free spare flop of a list
# moved from its tie net to a leaf of the clock tree in a copy of the final
# DEF, for the spare check
import re
import sys

import def_edit

spare_list, source, target = sys.argv[1:4]
names = [line.split()[0] for line in open(spare_list) if line.strip() and not line.startswith('#')]
flop = next((name for name in names if '_dff' in name), None)
if flop is None:
    raise SystemExit(f'fault: no spare flop in {spare_list}')
design = def_edit.Design(source)
leaf = next((net for net in design.order if re.fullmatch(r'clknet_leaf_\d+_clk', net)), None)
if leaf is None:
    raise SystemExit(f'fault: no leaf net of the clock tree in {source}')
old = design.detach(flop, 'CLK')
design.attach(flop, 'CLK', leaf)
design.write(target)
print(f'fault: {flop} CLK moved from {old} to {leaf}')
