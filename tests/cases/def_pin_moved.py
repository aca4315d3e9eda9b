# deliberate test bug: out_valid three M4 tracks (0.144 um) north in a copy of
# the final DEF, for the comparison of a layout's pins with another's abstract
import os
import re
import sys

PIN = "out_valid"
SHIFT = 144

source, target = sys.argv[1:3]
text = open(source).read()
block = re.search(rf"^    - {re.escape(PIN)} \+ NET .*?;\n", text, re.M | re.S)
if block is None:
    raise SystemExit(f"fault: no pin {PIN} in {source}")


def moved(match):
    return f"{match.group(1)}( {match.group(2)} {int(match.group(3)) + SHIFT} )"


pin, count = re.subn(r"(\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", moved, block.group(0))
if count != 1:
    raise SystemExit(f"fault: pin {PIN} has {count} places in {source}, not one")
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
open(target, "w").write(text[:block.start()] + pin + text[block.end():])
print(f"fault: {PIN} moved {SHIFT} database units north in {target}")
