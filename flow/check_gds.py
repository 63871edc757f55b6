# GDS read-back: one top cell, the abstract's outline, every pin labelled, TopMetal2 empty, fill clear of the outline
import re, sys
import klayout.db as db

# Layers that the flow fills, on datatype 22, with the kit's least spacing in um. A fill shape keeps half
# of it from the outline, so that a chip wire or a neighbour's fill can come as close from outside.
FILL_DATATYPE = 22
FILL_LAYERS = {1: ("Activ", "Act.b", 0.21), 8: ("Metal1", "M1.b", 0.18), 10: ("Metal2", "M2.b", 0.21),
               30: ("Metal3", "M3.b", 0.21), 50: ("Metal4", "M4.b", 0.21), 67: ("Metal5", "M5.b", 0.21),
               126: ("TopMetal1", "TM1.b", 1.64)}

gds, lef = sys.argv[1:3]
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
pins = set(re.findall(r"^\s*PIN\s+(\S+)", open(lef).read(), re.M))
layout = db.Layout()
layout.read(gds)
failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["fluorite"]:
    print(f"FAIL {gds} has the top cells {tops}, not fluorite alone")
    sys.exit(1)
top = layout.top_cells()[0]
box = top.dbbox()
outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
if max(abs(a - b) for a, b in zip((box.left, box.bottom, box.right, box.top), outline)) > layout.dbu:
    failures.append(f"the layout spans {box}, and the abstract {outline}")
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    failures.append(f"{len(empty)} placed cells have no shapes, such as {empty[:5]}")
labels = set()
on_top_metal = 0
for index in layout.layer_indexes():
    labels.update(shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts))
    if layout.get_info(index).layer == 134:
        on_top_metal += sum(1 for _ in top.begin_shapes_rec(index))
if pins - labels:
    failures.append(f"{len(pins - labels)} pins of the abstract have no label, such as {sorted(pins - labels)[:5]}")
if on_top_metal:
    failures.append(f"shapes on TopMetal2, which belongs to the chip: {on_top_metal}")

# Fill against the abstract's outline, in database units
frame = db.Box(0, 0, round(outline[2] / layout.dbu), round(outline[3] / layout.dbu))
found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != FILL_DATATYPE or top.bbox(index).empty():
        continue
    if info.layer not in FILL_LAYERS:
        failures.append(f"fill on layer {info.layer}/{FILL_DATATYPE}, which has no spacing rule here")
        continue
    found[info.layer] = index
closest = []
for layer, (name, rule, spacing) in FILL_LAYERS.items():
    if layer not in found:
        failures.append(f"no {name} fill ({layer}/{FILL_DATATYPE})")
        continue
    margin = round(spacing / 2 / layout.dbu)
    bounds = top.bbox(found[layer])
    distance = min(bounds.left - frame.left, bounds.bottom - frame.bottom, frame.right - bounds.right,
                   frame.top - bounds.top)
    closest.append(f"{name} {distance * layout.dbu:.3f} ({margin * layout.dbu:.3f})")
    if distance >= margin:
        continue
    near = []
    shapes = top.begin_shapes_rec(found[layer])
    while not shapes.at_end():
        shape = shapes.shape().bbox().transformed(shapes.trans())
        if min(shape.left - frame.left, shape.bottom - frame.bottom, frame.right - shape.right,
               frame.top - shape.top) < margin:
            near.append(shape)
        shapes.next()
    failures.append(f"{name} fill {distance * layout.dbu:.3f} um from the outline, under half of {rule} "
                    f"({margin * layout.dbu:.3f} um), at {near[0].to_dtype(layout.dbu)}; shapes that near: {len(near)}")

for text in failures:
    print(f"FAIL {gds}: {text}")
if failures:
    sys.exit(1)
print(f"ok   {gds}: top cell fluorite of {box.width():.2f} x {box.height():.2f} um, {len(labels)} pins labelled, TopMetal2 empty")
print(f"ok   {gds}: fill inside the outline by half its layer's spacing or more, closest in um with that half "
      f"in parentheses: {', '.join(closest)}")
