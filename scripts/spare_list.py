import argparse
import sys
from decimal import Decimal

from check_spares import ListError, name_parts, read_def

parser = argparse.ArgumentParser(description='write the spare list of a final layout')
parser.add_argument('layout_def')
parser.add_argument('output')
arguments = parser.parse_args()

try:
    _, spares, _ = read_def(arguments.layout_def)
except ListError as error:
    sys.exit(f'spare list: {error}')
if not spares:
    sys.exit(f'spare list: no spare_ cells in {arguments.layout_def}')

rows = []
for name in sorted(spares):
    component = spares[name]
    module, _ = name_parts(name)
    if module is None:
        sys.exit(f'spare list: {name} is not named spare_<column>_<row>_<kind><index>')
    if component['status'] not in ('PLACED', 'FIXED') or not isinstance(component['origin'], tuple):
        sys.exit(f'spare list: {name} is {component["status"].lower()}, origin {component["origin"] or "none"}')
    x, y = (Decimal(value) / 1000 for value in component['origin'])
    rows.append(f'{name} {component["cell"]} {x:.3f} {y:.3f} {module}\n')

with open(arguments.output, 'w') as file:
    file.write(f'# written by make from the final layout {arguments.layout_def} by scripts/spare_list.py\n')
    file.write('# instance cell x_um y_um module\n')
    file.writelines(rows)
print(f'spare list: {len(rows)} cells of {arguments.layout_def} in {arguments.output}')
