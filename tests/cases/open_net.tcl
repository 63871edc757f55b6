# Routed layout with the wires of one signal net removed, for the route check's failing case
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# The first routed signal net between two cells
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] < 2} continue
    puts "Removing the wires of [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
}
write_def $::env(CASE_OUT)
