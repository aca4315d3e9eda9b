# a change in the metal layers alone for the mask comparison: one M2 wire
# and a V1 cut under it added to a copy of the final GDS, with the layer
# numbers of the kit's layer map
import os
import sys

import klayout.db as db

M2 = (20, 0)
V1 = (21, 0)

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(*M2)).insert(db.DBox(20.000, 50.004, 21.000, 50.022))
top.shapes(layout.layer(*V1)).insert(db.DBox(20.000, 50.004, 20.018, 50.022))
save = db.SaveLayoutOptions()
save.format = 'GDS2'
save.gds2_write_timestamps = False
os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
layout.write(target, save)
print(f'change: an M2 wire from 20.000 to 21.000 um at 50.013 um and a V1 cut added to {top.name}')
