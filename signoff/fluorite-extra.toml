# The extra rules' largest part ran past sign-off's default of 180 minutes on release 1.2's GDS (run record
# release-1.2): patience = 6 lets each tool run six hours.
patience = 6

include = ["signoff/fluorite.limits.toml", "signoff/power_sources.toml", "signoff/fluorite-design.toml"]

# The kit's extra DRC rules on the GDS, which sign-off leaves out of a release over 10,000 cells. Run
# with --only drc (make drc-extra); the density rules run in the release's sign-off.
[decks]
extra_rules = true
density = false
