"""Picture of a window of the final GDS, with the fill layers and the cells' Activ.

Usage: python3 flow/fill_picture.py GDS LEFT BOTTOM RIGHT TOP PNG

The window is in um. Activ is drawn in green, Activ:filler in light green,
Metal1 to Metal4 fill in their own colours, and TopMetal1 in grey.
"""
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    ((1, 0), 0x00a000, "Activ"),
    ((1, 22), 0x80ff80, "Activ:filler"),
    ((8, 22), 0x4060ff, "Metal1:filler"),
    ((10, 22), 0xff4040, "Metal2:filler"),
    ((30, 22), 0xffc000, "Metal3:filler"),
    ((50, 22), 0xc040ff, "Metal4:filler"),
    ((126, 0), 0x808080, "TopMetal1"),
]


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__.splitlines()[2])
    gds, left, bottom, right, top, png = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.clear_layers()
    view.max_hier()
    for (layer, datatype), colour, name in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if datatype == 0 and layer == 1 else 2
        view.insert_layer(view.end_layers(), props)
    box = db.DBox(float(left), float(bottom), float(right), float(top))
    view.zoom_box(box)
    width = 1200
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
