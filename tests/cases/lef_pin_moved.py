# deliberate test bug: out_valid three M4 tracks (0.144 um) north in a copy of
# the abstract, while the layout keeps it in place, for the abstract check
import os
import re
import sys
from decimal import Decimal

PIN = "out_valid"
SHIFT = Decimal("0.144")

source, target = sys.argv[1:3]
text = open(source).read()
block = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", text, re.M | re.S)
if block is None:
    raise SystemExit(f"fault: no pin {PIN} in {source}")


def moved(match):
    x0, y0, x1, y1 = (Decimal(value) for value in match.group(2).split())
    return f"{match.group(1)}{x0} {y0 + SHIFT} {x1} {y1 + SHIFT} ;"


pin, count = re.subn(r"^(\s*RECT\s+)([-0-9. ]+?)\s*;", moved, block.group(0), flags=re.M)
if count == 0:
    raise SystemExit(f"fault: pin {PIN} has no rectangle in {source}")
os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
open(target, "w").write(text[:block.start()] + pin + text[block.end():])
print(f"fault: {PIN} moved {SHIFT} um north in {target}, {count} rectangle{'s' if count != 1 else ''}")
