include = ["signoff/fluorite.limits.toml", "signoff/power_sources.toml", "signoff/fluorite-design.toml"]

# Over 10,000 cells a release leaves the kit's extra rules out as well. The kit's density rules run
# on the filled GDS.
[decks]
extra_rules = false
density = true
