# Constraint check case: the placed layout with one design flop's clock moved onto a spare group's tie net
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set flop [$block findInst {g_core\[1\].u_core.u_sequencer.word\[3\]$_DFF_PN0_}]
if {$flop eq "NULL"} {
    puts "no such flop"
    exit 1
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [$block findNet spare_0_00_low]
puts "[$flop getName]/CLK moved onto spare_0_00_low"
write_def $::env(CASE_OUT)
