# Timing model of the final layout at one corner

# Only this corner's libraries are loaded. With several corners in one session, the fast model can take
# the slow corner's clock-to-output, which would hide hold misses at the chip.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Clocks through the built tree, and the parasitics of this corner
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Slack of the layout as the model sees it
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name fluorite $::env(VIEWS_LIB)
