#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: pin_order.py LAYOUT.def")

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not section:
    sys.exit("pin_order.py: no PINS section")

pins = []
for entry in section.group(1).split(";\n"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name or "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    layer = re.search(r"\+ LAYER (\w+)", entry)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if not (direction and layer and placed):
        sys.exit(f"pin_order.py: pin {name.group(1)} is not placed")
    x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
    pins.append((y, x, name.group(1), direction.group(1), layer.group(1)))

# north to south
print("# pin order of the final layout, north to south, written by make handoff")
print(f"{'pin':<20} {'direction':<9} {'layer':<5} {'x_um':>8} {'y_um':>8}")
for y, x, name, direction, layer in sorted(pins, reverse=True):
    print(f"{name:<20} {direction:<9} {layer:<5} {x:8.3f} {y:8.3f}")
