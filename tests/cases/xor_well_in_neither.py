# fails: well 1: in neither file
import sys

import klayout.db as db

source, reference, candidate = sys.argv[1:4]
layout = db.Layout()
layout.read(source)

# Every well shape goes from both copies, so the layer must be reported as missing, never as equal.
for index in layout.layer_indexes():
    if layout.get_info(index).layer == 1:
        layout.clear_layer(index)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(reference, options)
layout.write(candidate, options)
