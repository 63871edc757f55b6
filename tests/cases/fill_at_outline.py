# GDS check case: the final GDS with the Metal3 fill shape nearest the west edge moved onto it
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
index = layout.find_layer(30, 22)
if index is None:
    sys.exit(f"fill_at_outline: {source} has no Metal3 fill")

nearest = None
shapes = top.begin_shapes_rec(index)
while not shapes.at_end():
    left = shapes.shape().bbox().transformed(shapes.trans()).left
    if nearest is None or left < nearest[0]:
        nearest = (left, shapes.shape(), shapes.trans())
    shapes.next()

# The shift is found in the die's frame and applied in the frame of the cell that holds the shape
left, shape, transform = nearest
step = transform.inverted() * db.Vector(top.bbox().left - left, 0)
shape.transform(db.Trans(step))
print(f"moved a Metal3 fill shape {(left - top.bbox().left) * layout.dbu:.3f} um west, to "
      f"{shape.bbox().transformed(transform).to_dtype(layout.dbu)}")
layout.write(target)
