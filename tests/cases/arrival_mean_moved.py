# deliberate test bug: the mean clock arrival at FF 5 ps later in a copy of
# the clock arrival tables, beyond the 3 ps that the arrival check allows
import os
import shutil
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
for corner in ("SS", "TT", "FF"):
    shutil.copy(os.path.join(source, f"{corner}.txt"), os.path.join(target, f"{corner}.txt"))

path = os.path.join(target, "FF.txt")
lines = open(path).read().splitlines()
fields = lines[-1].split("\t")
if fields[0] != "FF":
    sys.exit(f"{path}: no FF row to move")
fields[1] = f"{float(fields[1]) + 5.0:.3f}"
lines[-1] = "\t".join(fields)
open(path, "w").write("\n".join(lines) + "\n")
print(f"fault: FF mean moved from {float(fields[1]) - 5.0:.3f} to {fields[1]} ps in {path}")
