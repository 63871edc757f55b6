# Timing and the slew, capacitance and fanout limits of a changed routed database, in a session of its
# own, so that every net is extracted anew. A failing endpoint or limit fails the change, since after
# tape-out nothing may repair it but the change's own spare cells.
source $::env(ECO_FLOW_DIR)/eco_timing.tcl
eco_read_libraries
read_db $::env(ECO_OUTPUT)
eco_extract $::env(ECO_WORK)
set modes [eco_constrain $::env(ECO_SDCS)]
set after [eco_figures $modes $::env(ECO_WORK)]

set report [open $::env(ECO_REPORT) a]
puts $report "After the change"
foreach line [eco_table $after] {
    puts $report $line
}
set left 0
dict for {scene row} $after {
    lassign $row setup_wns setup_fails hold_wns hold_fails limit_fails
    incr left [expr {$setup_fails + $hold_fails + $limit_fails}]
}
puts $report ""
if {$left} {
    puts $report "timing: failed, $left failing endpoints and limits after the change"
    close $report
    exit 1
}
puts $report "timing: no failing endpoint or limit after the change"
close $report
