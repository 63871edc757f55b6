"""Activ fill in the top cell of the final GDS, clear of every cell.

Usage: python3 flow/activ_fill.py INPUT.gds OUTPUT.gds REPORT

The rows' fill cells carry Activ of their own, but the kit's global Activ
density of 35% (AFil.g) also counts the margin between the core and the die
edge and the channels between the memories, where no cell stands. This script
places Activ:filler squares (layer 1, datatype 22) there, in the design's top
cell, and nowhere over a cell: every instance whose cell draws a front-end
layer keeps its bounding box, grown by KEEP_OUT, free of fill. The squares
follow the kit's fill rules: 1 to 5 um wide (AFil.a1, AFil.a), 0.42 um apart
(AFil.b), 0.42 um from Activ (AFil.c1), 1.1 um from Cont and GatPoly (AFil.c)
and 1.0 um from NWell (AFil.d); a cell's bounding box holds all its shapes, so
KEEP_OUT covers the last three. The die edge keeps EDGE free, at least half
the Activ spacing (Act.b), so that the chip's Activ outside can come as close.

The report gives the squares placed and their area, and the script fails
where the GDS has no single top cell or no fill finds room.
"""
import sys

import klayout.db as db

FILL_LAYER = (1, 22)
# Front-end layers: Activ, Activ:filler, GatPoly, GatPoly:filler, Cont, nSD, pSD, NWell, ThickGateOx
FRONT_END = [(1, 0), (1, 22), (5, 0), (5, 22), (6, 0), (7, 0), (14, 0), (31, 0), (44, 0)]
KEEP_OUT = 1.2
# Die edge kept free, and the Activ spacing (Act.b) of which it must keep half
EDGE = 0.5
ACTIV_SPACING = 0.21
# Passes, larger squares first: (size, space between squares), in um
PASSES = [(5.0, 1.0), (3.0, 1.0), (1.6, 0.6)]


def grid_boxes(area, size, pitch, dbu):
    """Squares of one size on a grid of one pitch over the bounding box of a region, in dbu."""
    box = area.bbox()
    step = int(round(pitch / dbu))
    side = int(round(size / dbu))
    boxes = db.Region()
    for x in range(box.left, box.right - side + 1, step):
        for y in range(box.bottom, box.top - side + 1, step):
            boxes.insert(db.Box(x, y, x + side, y + side))
    return boxes


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.splitlines()[2])
    if EDGE < ACTIV_SPACING / 2:
        sys.exit(f"activ_fill: {EDGE} um at the die edge is under half of Act.b ({ACTIV_SPACING} um)")
    source, target, report_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"activ_fill: {source} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu
    die = top.bbox()

    # Cells that draw a front-end layer, at any depth
    front_layers = [layout.find_layer(*pair) for pair in FRONT_END]
    front_layers = [index for index in front_layers if index is not None]
    devices = set()
    for cell in layout.each_cell_bottom_up():
        cell_obj = layout.cell(cell)
        if any(not cell_obj.shapes(index).is_empty() for index in front_layers) or \
                any(child in devices for child in cell_obj.each_child_cell()):
            devices.add(cell)
    if any(not top.shapes(index).is_empty() for index in front_layers):
        sys.exit("activ_fill: the top cell already holds front-end shapes")

    keep_out = db.Region()
    counted = 0
    for instance in top.each_inst():
        if instance.cell_index in devices:
            keep_out.insert(instance.bbox())
            counted += 1
    keep_out.merge()
    grow = int(round(KEEP_OUT / dbu))
    edge = int(round(EDGE / dbu))
    free = db.Region(die.enlarged(-edge, -edge)) - keep_out.sized(grow)

    fill = db.Region()
    lines = []
    for size, space in PASSES:
        room = free - fill.sized(int(round(space / dbu)))
        squares = grid_boxes(room, size, size + space, dbu)
        placed = squares.inside(room)
        fill += placed
        lines.append(f"pass {size:.1f} um at {space:.1f} um: {placed.count()} squares, "
                     f"{placed.area() * dbu * dbu:.1f} um2")
    if fill.is_empty():
        sys.exit("activ_fill: no fill square found room")

    layer = layout.layer(*FILL_LAYER)
    top.shapes(layer).insert(fill)
    layout.write(target)

    die_area = die.area() * dbu * dbu
    fill_area = fill.area() * dbu * dbu
    bounds = fill.bbox()
    closest = min(bounds.left - die.left, bounds.bottom - die.bottom, die.right - bounds.right, die.top - bounds.top)
    with open(report_path, "w") as report:
        report.write(f"top cell {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um\n")
        report.write(f"instances with front-end layers kept out: {counted}, grown by {KEEP_OUT} um\n")
        report.write(f"free area for fill: {free.area() * dbu * dbu:.1f} um2\n")
        for line in lines:
            report.write(line + "\n")
        report.write(f"Activ:filler {fill.count()} squares, {fill_area:.1f} um2, "
                     f"{100 * fill_area / die_area:.3f}% of the die\n")
        report.write(f"closest to the die edge: {closest * dbu:.3f} um, at least {EDGE} um\n")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
