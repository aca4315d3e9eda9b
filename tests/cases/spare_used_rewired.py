# deliberate test bug: the first connected pin of the first used spare of a
# list moved to another signal net in a copy of the final DEF, for the spare
# check
import sys

import def_edit

used_list, source, target = sys.argv[1:4]
for line in open(used_list):
    words = line.split()
    if words and not line.startswith('#'):
        name = words[0]
        pin = next((pin for pin, _, net in (word.partition('=') for word in words[6:words.index('|')])
                    if net != '-'), None)
        if pin:
            break
else:
    raise SystemExit(f'fault: no used spare with a connected pin in {used_list}')
design = def_edit.Design(source)
old = design.detach(name, pin)
new = def_edit.signal_net(design, avoid=[old])
design.attach(name, pin, new)
design.write(target)
print(f'fault: {name} {pin} moved from {old} to {new}')
