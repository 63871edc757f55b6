# GDS read-back: one top cell, the abstract's outline, every pin labelled, TopMetal2 empty
import re, sys
import klayout.db as db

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
for text in failures:
    print(f"FAIL {gds}: {text}")
if failures:
    sys.exit(1)
print(f"ok   {gds}: top cell fluorite of {box.width():.2f} x {box.height():.2f} um, {len(labels)} pins labelled, TopMetal2 empty")
