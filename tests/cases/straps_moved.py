# deliberate test bug: every M7 strap 1.08 um east of where the finishing stage
# found it, as a changed grid offset would leave the feed points, for the
# feed point comparison of make signoff
import os
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r'\["M7", ([0-9.]+), ([0-9.]+)\]',
                      lambda match: f'["M7", {float(match[1]) + 1.08:.3f}, {match[2]}]', text)
if count == 0:
    raise SystemExit(f'fault: no M7 feed points in {source}')
os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
open(target, 'w').write(text)
print(f'fault: {count} feed points moved 1.08 um east')
