# deliberate test bug: a plain flop on the block clock, on no scan chain and
# in no spare list, added to a copy of the final netlist for the scan check
import os
import re
import sys

import netlist_edit

NAME = 'unlisted_flop'

source, target = sys.argv[1:3]
text, instances = netlist_edit.read(source)
if NAME in instances:
    raise SystemExit(f'fault: {source} already has {NAME}')
end = text.rfind('endmodule')
if end < 0 or not re.search(r'^\s*input\s+clk\s*;', text, re.M):
    raise SystemExit(f'fault: no module with a clk input in {source}')
flop = f' DFFHQNx1_ASAP7_75t_L {NAME} (.CLK(clk),\n    .D(rst_n));\n'
os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
with open(target, 'w') as file:
    file.write(text[:end] + flop + text[end:])
print(f'fault: {NAME} added, clocked by clk, on no chain')
