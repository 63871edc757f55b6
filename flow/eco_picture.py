"""Picture of an ECO's cells and wires in the final DEF, over the die and its memories.

Usage: python3 flow/eco_picture.py DEF PREFIX|@LIST PNG MEMORY_LEF...

Memories are grey, with their sizes from their LEFs, the cells whose names start with PREFIX (or that the
first column of LIST names, as an ECO's list of used spares does) red, drawn 12 um
square so that they show at this scale, and the routed wires of every net that
joins one of them blue. The script fails where no cell matches.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

CELL_MARK = 12.0
WIRE_WIDTH = 4.0


def chooser(prefix):
    if not prefix.startswith("@"):
        return lambda name: name.startswith(prefix)
    with open(prefix[1:]) as listing:
        names = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}
    if not names:
        sys.exit(f"eco_picture: {prefix[1:]} names no cell")
    return lambda name: name in names


def read_def(path, prefix):
    chosen = chooser(prefix)
    die = None
    units = 1000
    memories = []
    cells = []
    wires = []
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END"):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
                if match:
                    name, master, x, y = match.groups()
                    point = db.DPoint(int(x) / units, int(y) / units)
                    if master.startswith("RM_"):
                        memories.append((master, point))
                    elif chosen(name):
                        cells.append(point)
            elif section == "nets" and any(chosen(name) for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement)):
                for segment in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+(\([^;]*?)(?=\s+NEW|\s*;|\s+\+)", statement, re.S):
                    points = []
                    last = None
                    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        last = (x, y)
                        points.append(db.DPoint(x / units, y / units))
                    if len(points) > 1:
                        wires.append(points)
            statement = ""
    return die, memories, cells, wires


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.splitlines()[2])
    path, prefix, png = sys.argv[1:4]
    sizes = {}
    for lef in sys.argv[4:]:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    die, memories, cells, wires = read_def(path, prefix)
    if die is None:
        sys.exit(f"eco_picture: no DIEAREA in {path}")
    if not cells:
        sys.exit(f"eco_picture: no cell of {prefix} in {path}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    memory_layer = layout.layer(2, 0)
    wire_layer = layout.layer(3, 0)
    cell_layer = layout.layer(4, 0)
    top.shapes(outline).insert(die)
    for master, point in memories:
        if master not in sizes:
            sys.exit(f"eco_picture: no size for {master} in the LEFs given")
        width, height = sizes[master]
        top.shapes(memory_layer).insert(db.DBox(point.x, point.y, point.x + width, point.y + height))
    for points in wires:
        top.shapes(wire_layer).insert(db.DPath(points, WIRE_WIDTH))
    for point in cells:
        top.shapes(cell_layer).insert(db.DBox(point.x - CELL_MARK / 2, point.y - CELL_MARK / 2,
                                              point.x + CELL_MARK / 2, point.y + CELL_MARK / 2))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    view.clear_layers()
    for (layer, colour, pattern) in [((1, 0), 0x000000, 1), ((2, 0), 0xb0b0b0, 0), ((3, 0), 0x2050ff, 0),
                                     ((4, 0), 0xff2020, 0)]:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer[0]}/{layer[1]}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(die.enlarged(20.0, 20.0))
    width = 1800
    height = int(width * (die.height() + 40.0) / (die.width() + 40.0))
    view.save_image(png, width, height)
    print(f"{len(cells)} cells, {len(wires)} wire pieces, {len(memories)} memories")


if __name__ == "__main__":
    main()
