include = ["signoff/fluorite.limits.toml", "signoff/power_sources.toml", "signoff/fluorite-eco1-design.toml"]

# Release 1.1's layout stays as the chip holds it: the ports and their pins, the outline, the clock
# tree and the place of every cell. The ECO adds cells and resizes, moves or removes none.
[frozen]
start = "build/flow/results/ihp-sg13g2/fluorite/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the chip holds release 1.1's abstract and pins, and the ECO is a change inside the released placement"

# The ECO's own targets: few cells, no cell of the release moved, and the nets routed again counted
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# The kit's density rules run on the filled GDS, as for the release
[decks]
extra_rules = false
density = true
