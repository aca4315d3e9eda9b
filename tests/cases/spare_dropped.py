# deliberate test bug: the first line of a spare list (free, used or the
# layout change's own) that has a word matching PATTERN left out of a copy,
# for the spare and scan checks
import os
import re
import sys

source, target, pattern = sys.argv[1:4]
lines = open(source).read().splitlines(keepends=True)
for number, line in enumerate(lines):
    if not line.startswith('#') and any(re.fullmatch(pattern, word) for word in line.split()):
        dropped = lines.pop(number)
        break
else:
    raise SystemExit(f'fault: no line of {source} has a word matching {pattern}')
os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
with open(target, 'w') as file:
    file.writelines(lines)
print(f'fault: {dropped.split()[0]} left out of {target}')
