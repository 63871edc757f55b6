# Placement check case: the placed layout with one spare group taken out, one spare input cut from
# its tie cell and one spare cell no longer fixed
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# Group 1 07 goes
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_1_07_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed cells of spare_1_07"

# Input A of a NAND2 in group 2 03 floats
set nand [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_2_03_*_nand2_1] 0]
[[$block findInst $nand] findITerm A] disconnect
puts "$nand/A disconnected"

# A buffer in group 0 12 is only placed
set buffer [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_0_12_*_buf_4] 0]
[$block findInst $buffer] setPlacementStatus PLACED
puts "$buffer placed, not fixed"

write_def $::env(CASE_OUT)
