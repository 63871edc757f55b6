"""Copy of a GDS with one Activ fill square in the top cell, or one standard cell, moved east."""
import argparse
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
# The width of CoreSite, the kit's standard-cell site
SITE = 0.48

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["fill", "cell"])
parser.add_argument("source")
parser.add_argument("copy")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cells()[0]
dbu = layout.dbu

# The fill square nearest the die's south-west corner, moved by a tenth of a micron
if arguments.kind == "fill":
    layer = layout.find_layer(*ACTIV_FILL)
    if layer is None or top.shapes(layer).is_empty():
        sys.exit(f"base_layer_moved: {arguments.source} has no Activ fill in its top cell")
    square = min(top.shapes(layer).each(),
                 key=lambda shape: (shape.bbox().left + shape.bbox().bottom, shape.bbox().left))
    before = square.bbox().to_dtype(dbu)
    square.transform(db.Trans(db.Vector(round(0.1 / dbu), 0)))
    print(f"{arguments.copy}: Activ fill square moved from {before} to {square.bbox().to_dtype(dbu)}")

# The first logic cell found in the top cell, moved by one site
if arguments.kind == "cell":
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not any(word in name for word in ("fill", "decap", "tie")):
            chosen = instance
            break
    if chosen is None:
        sys.exit(f"base_layer_moved: {arguments.source} places no logic cell in its top cell")
    before = chosen.dcplx_trans
    chosen.transform(db.Trans(db.Vector(round(SITE / dbu), 0)))
    print(f"{arguments.copy}: {chosen.cell.name} moved from {before} to {chosen.dcplx_trans}")

layout.write(arguments.copy)
