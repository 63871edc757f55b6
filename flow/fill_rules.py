"""Metal fill rules for the final stage, derived from the kit's fill rules.

Usage: python3 flow/fill_rules.py KIT_FILL_JSON OUTPUT_JSON

The kit's rules place one shape a layer (5 x 2 um on Metal1 to Metal5, 1.2 um
between fill shapes and 1.0 um to other metal). Few of them find room between
the routes, and Metal1 to Metal4 stay under the kit's density rules (design
review, case F2). Here Metal1 to Metal5 take shapes from 5 x 5 um down to
1 x 1 um, the larger first, in each layer's own orientation, with 0.6 um to
other fill and to other metal. The kit's bounds are 1 um of width, 5 um at most
(MFil.a1, MFil.a2) and 0.42 um of space (MFil.c). TopMetal1 keeps the kit's
rules, and TopMetal2 gets no fill: it is the chip's layer over the block.

Every filled layer keeps half its least spacing from the outline, where the
kit's rules give none, so that a chip wire or a neighbour's fill can come as
close from outside.
"""
import json
import sys

# Sizes in um, larger first: (long side, short side)
SIZES = [(5.0, 5.0), (5.0, 2.0), (3.0, 1.0), (2.0, 1.0), (1.0, 1.0)]
SPACE = 0.6
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0
MIN_SPACE = 0.42

# Least spacing of each filled layer in um (M1.b, M2.b to M5.b, TM1.b), half of which stays free at the
# outline. The density fill ignores space_to_outline and fills the core area alone, which the outline
# script sets 4.32 um (east and west) and 7.56 um (north and south) inside the die, so that margin is
# what holds the fill in. The value is written all the same, and the views' GDS check holds the final
# layout to it.
OUTLINE_SPACING = {"Metal1": 0.18, "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21,
                   "TopMetal1": 1.64}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.splitlines()[2])
    rules = json.load(open(sys.argv[1]))
    layers = rules["layers"]
    for name in LAYERS + ["TopMetal1", "TopMetal2"]:
        if name not in layers or "non-opc" not in layers[name]:
            sys.exit(f"fill_rules: the kit's fill rules have no non-opc entry for {name}")
    del layers["TopMetal2"]
    for name, spacing in OUTLINE_SPACING.items():
        layers[name]["space_to_outline"] = spacing / 2
    for name in LAYERS:
        shape = layers[name]["non-opc"]
        if len(shape["width"]) != 1 or len(shape["height"]) != 1:
            sys.exit(f"fill_rules: {name} has more than one shape in the kit's rules")
        # The kit's single shape gives the layer's orientation: taller than wide or wider than tall
        upright = shape["height"][0] > shape["width"][0]
        shape["width"] = [short if upright else long for long, short in SIZES]
        shape["height"] = [long if upright else short for long, short in SIZES]
        shape["space_to_fill"] = SPACE
        shape["space_to_non_fill"] = SPACE
    for long, short in SIZES:
        if short < MIN_WIDTH or long > MAX_WIDTH:
            sys.exit(f"fill_rules: {long} x {short} um lies outside the kit's fill widths")
    if SPACE < MIN_SPACE:
        sys.exit("fill_rules: fill spacing under the kit's 0.42 um")
    with open(sys.argv[2], "w") as out:
        json.dump(rules, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
