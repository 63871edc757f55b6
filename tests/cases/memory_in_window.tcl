# Placement check case: the placed layout with the north memory nearest the middle moved into the pin window
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

set nearest NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMax] != [$core yMax]} continue
    if {$nearest eq "NULL" || abs([[$inst getBBox] xMax] - $middle) < abs([[$nearest getBBox] xMax] - $middle)} {
        set nearest $inst
    }
}

# Its east edge goes to the middle of the core, inside any window
lassign [$nearest getLocation] x y
set shift [expr {$middle - [[$nearest getBBox] xMax]}]
$nearest setPlacementStatus PLACED
$nearest setLocation [expr {$x + $shift}] $y
puts "moved [$nearest getName] by [ord::dbu_to_microns $shift] um"
write_def $::env(CASE_OUT)
