# fails: 234/0: not in the layer map
import sys

import klayout.db as db

source, reference, candidate = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(reference, options)

# One box on a layer that the kit's layer map does not name, which the XOR can class neither as base nor as upper.
top = layout.top_cell()
top.shapes(layout.layer(234, 0)).insert(db.DBox(10.0, 10.0, 10.5, 10.5))
layout.write(candidate, options)
