"""Global density of each front-end and metal layer in a GDS, drawn and fill shapes together.

Usage: python3 flow/density_report.py GDS REPORT

Each figure is the merged area of the layer's drawn (datatype 0) and fill
(datatype 22) shapes over the top cell's box, as the kit's global density rules
count it. It is a figure for run records: sign-off's drc check runs the kit's
density rules themselves, and reports only the rules that fail. The script
fails on a GDS without one top cell or without Activ.
"""
import sys

import klayout.db as db

LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
          ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.splitlines()[2])
    gds, report_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"density_report: {gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu
    die = top.bbox().area() * dbu * dbu
    store = db.DeepShapeStore()
    store.threads = 4
    lines = [f"{gds}: top cell {top.name}, {die:.1f} um2"]
    for name, number in LAYERS:
        region = db.Region()
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index), store)
        region.merge()
        area = region.area() * dbu * dbu
        if name == "Activ" and area == 0:
            sys.exit(f"density_report: {gds} has no Activ")
        lines.append(f"{name:<10} {100 * area / die:6.2f}%")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
