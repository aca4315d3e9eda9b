# deliberate test bug: the first used spare that kept its name put back into a
# copy of the free spare list, for the spare check
import os
import sys

free_list, used_list, target = sys.argv[1:4]
for line in open(used_list):
    words = line.split()
    if words and not line.startswith('#') and words[0] == words[5]:
        entry = ' '.join(words[:5]) + '\n'
        break
else:
    raise SystemExit(f'fault: no used spare in {used_list} kept its name')
lines = open(free_list).read().splitlines(keepends=True)
header = [line for line in lines if line.startswith('#')]
rows = sorted([line for line in lines if not line.startswith('#')] + [entry])
os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
with open(target, 'w') as file:
    file.writelines(header + rows)
print(f'fault: {words[0]} put back into {target}')
