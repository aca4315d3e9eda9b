# deliberate test bug: the first spare of a copy of the spare list moved one
# placement site east, for the spare check
import os
import re
import sys

SITE_UM = 0.054

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
for number, line in enumerate(lines):
    match = re.match(r'(\S+)(\s+\S+\s+)(-?\d+\.\d{3})(\s+.*)', line, re.S)
    if match and not line.startswith('#'):
        name, cell, x_um, rest = match.groups()
        moved = float(x_um) + SITE_UM
        lines[number] = f'{name}{cell}{moved:.3f}{rest}'
        break
else:
    raise SystemExit(f'fault: no spare in {source}')
os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
with open(target, 'w') as file:
    file.writelines(lines)
print(f'fault: {name} moved from {x_um} to {moved:.3f} um')
