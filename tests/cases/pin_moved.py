"""Copy of a LEF with the first pin shape moved east by one Metal2 track (0.48 um)."""
import re
import sys

source, copy = sys.argv[1:]
with open(source) as lef:
    text = lef.read()
pin = text.index("\n  PIN ")
match = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)").search(text, pin)
if not match:
    sys.exit(f"no pin shape in {source}")
x0, y0, x1, y1 = (float(value) for value in match.groups())
moved = f"RECT {x0 + 0.48:.3f} {y0:.3f} {x1 + 0.48:.3f} {y1:.3f}"
with open(copy, "w") as lef:
    lef.write(text[:match.start()] + moved + text[match.end():])
print(f"{copy}: first pin shape moved from {match.group(0)} to {moved}")
