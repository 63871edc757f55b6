# Constraints of one mode as timed on the final layout, written out for the chip
define_corners slow fast
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_def $::env(VIEWS_DEF)
read_spef -corner slow $::env(VIEWS_SLOW_SPEF)
read_spef -corner fast $::env(VIEWS_FAST_SPEF)

# The port budgets count from the register whose clock arrives nearest the mean at both corners, which
# the sign-off helper picks on the loaded layout. Written out, they name that register's clock pin, so
# the file can be read without the helper.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_OUT)
