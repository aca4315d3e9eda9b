# deliberate test bug: a box on layer 255/0, which the kit's layer map does
# not name, added to a copy of the final GDS, for the mask comparison
import os
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(255, 0)).insert(db.DBox(20.0, 50.0, 21.0, 51.0))
save = db.SaveLayoutOptions()
save.format = 'GDS2'
save.gds2_write_timestamps = False
os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
layout.write(target, save)
print(f'fault: a 1 um box on layer 255/0 added to {top.name}')
