# deliberate test bug: a copy of the spare list without the modules in the
# strip in front of the deskew column, so that the port registers there lie
# far from every listed spare, for the spare check's largest distance
import os
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
kept = [line for line in lines if line.startswith('#') or not line.startswith('spare_strip_')]
dropped = len(lines) - len(kept)
if not dropped:
    raise SystemExit(f'fault: no strip modules in {source}')
os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
with open(target, 'w') as file:
    file.writelines(kept)
print(f'fault: {dropped} spare cells of the strip modules left out of the list')
