# deliberate test bug: a copy of the per-instance power table whose row of one
# flip-flop stops after the cell name, as a table cut short while written
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
for number, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) == 6 and fields[1].startswith("SDF"):
        lines[number] = "\t".join(fields[:2])
        break
else:
    sys.exit(f"{source}: no flip-flop row to cut")
open(target, "w").write("\n".join(lines))
print(f"fault: line {number + 1} of {target} cut after the cell ({fields[0]})")
