# fails: M1 19/0
import sys

import klayout.db as db

source, reference, candidate = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(reference, options)

# The lowest M1 shape of the top cell, a supply rail, moves 36 nm north.
top = layout.top_cell()
shapes = top.shapes(layout.find_layer(19, 0))
lowest = min(shapes.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
print(f"moved {lowest.dbbox()} by 0.036 um north")
lowest.transform(db.Trans(db.Vector(0, round(0.036 / layout.dbu))))
layout.write(candidate, options)
