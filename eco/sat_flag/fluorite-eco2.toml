include = ["signoff/fluorite.limits.toml", "signoff/power_sources.toml", "signoff/fluorite-eco2-design.toml"]

# Release 2.0 is taped out: ECO 2 changes metal and via masks alone, so the cells, fill included, stay
# as they were, and the chip keeps the abstract, pins and outline
[frozen]
start = "build/flow/results/ihp-sg13g2/fluorite/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 2.0's base layers are on silicon, and ECO 2 uses its spare cells by changing metal and vias only"

# No cell added, removed, resized or moved, and the nets routed again counted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Over 10,000 cells a release leaves the kit's extra rules out as well. The kit's density rules run
# on the filled GDS.
[decks]
extra_rules = false
density = true
