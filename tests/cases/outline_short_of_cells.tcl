# Placement check case: the floorplan with every twentieth standard cell taken out, so that the outline
# is about 5% too large for what it holds
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set removed 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[incr count] % 20 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed of $count cells"
write_def $::env(CASE_OUT)
