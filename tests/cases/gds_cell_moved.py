# deliberate test bug: one standard cell of a copy of the final GDS moved one
# placement site east, for the mask comparison
import os
import re
import sys

import klayout.db as db

SITE_UM = 0.054

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    name = instance.cell.name
    if re.fullmatch(r'(INV|NAND|NOR|BUF)\w*_ASAP7_75t_\w+', name) and instance.size() == 1:
        break
else:
    raise SystemExit(f'fault: no single logic cell placed in {top.name} of {source}')
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(SITE_UM, 0))
save = db.SaveLayoutOptions()
save.format = 'GDS2'
save.gds2_write_timestamps = False
os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
layout.write(target, save)
print(f'fault: {name} at {before.x:.3f} {before.y:.3f} um moved to {instance.dcplx_trans.disp.x:.3f} um')
