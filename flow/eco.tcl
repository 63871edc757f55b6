# Post-route ECO: setup, hold and electrical limits at the sign-off corners, repaired where they fail
source [file dirname [info script]]/eco_timing.tcl
source $::env(SCRIPTS_DIR)/util.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set work $::env(ECO_WORK)
set report [open $::env(ECO_REPORT) w]
proc note {{text ""}} {
    puts $::report $text
    puts $text
}

eco_read_libraries
read_db $input
set block [ord::get_db_block]
eco_extract $work
set modes [eco_constrain $::env(ECO_SDCS)]
set before [eco_figures $modes $work]

note "Post-route ECO of [file tail $input]"
note
note "Before"
foreach line [eco_table $before] {
    note $line
}
note

# A clean database goes on as it is, byte for byte. file copy keeps the input's date, which would leave
# the output older than the stage's stamp, so the copy gets the present time.
if {![eco_failing $before]} {
    file copy -force $input $output.tmp
    file mtime $output.tmp [clock seconds]
    file rename -force $output.tmp $output
    note "changed: nothing"
    note "result: clean, [file tail $output] is [file tail $input] unchanged"
    close $report
    exit
}

# Routing layers and barred cells as in the flow
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Cells and the pins of each net as they stand, fillers aside
remove_fillers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
}

# Repair to the ECO's own targets. Hold has a margin of its own: after routing some 140 endpoints lie
# within the flow's 0.1 ns, and one miss would have every one of them padded.
set ::env(SETUP_SLACK_MARGIN) [eco_target ECO_SETUP_TARGET]
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the new and resized cells around the others, which stay where they are
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# What the repair changed
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $cells] { if {[$block findInst $name] ne "NULL"} continue; set name }]

# Nets whose pins changed or moved lose their wires and are routed again
set shifted {}
foreach name [concat $resized $moved] {
    dict set shifted $name 1
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $shifted [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {!$changed} continue
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# Rerouted long nets can break antenna rules again, so repair and route until none is left
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect

# Router markers, antennas, open nets, placement and supplies
set failures {}
set listing [open $::env(ECO_DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $listing]]
close $listing
if {$markers} {
    lappend failures "$markers router markers"
}
set antennas [check_antennas -report_file $work/antennas.rpt]
if {$antennas} {
    lappend failures "$antennas antenna violations"
}
if {![design_is_routed]} {
    lappend failures "nets left unrouted"
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement not legal: $message"
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    lappend failures "$loose supply pins unconnected"
}

note [format "changed: %d added, %d resized, %d removed, %d moved, %d nets routed again" \
          [llength $added] [llength $resized] [llength $removed] [llength $moved] [llength $rerouted]]
foreach {label names} [list added $added resized $resized removed $removed moved $moved] {
    if {[llength $names]} {
        note "  $label: [join [lrange $names 0 9]][expr {[llength $names] > 10 ? " ..." : ""}]"
    }
}
note "router: $markers markers, $antennas antenna violations"
if {[llength $failures]} {
    note "result: failed, [join $failures {, }]"
    close $report
    exit 1
}

# Timing again on the new wires. The database is written first, since it must not depend on the
# extraction.
write_db $output.tmp
eco_extract $work
set after [eco_figures $modes $work]
note
note "After"
foreach line [eco_table $after] {
    note $line
}
note
set left 0
set short 0
dict for {scene row} $after {
    lassign $row setup_wns setup_fails hold_wns hold_fails limit_fails setup_short hold_short
    incr left [expr {$setup_fails + $hold_fails + $limit_fails}]
    incr short [expr {$setup_short + $hold_short}]
}
note [format "targets: setup %.3f ns, hold %.3f ns, %d endpoints short of them" [eco_target ECO_SETUP_TARGET] \
          [eco_target ECO_HOLD_SLACK_MARGIN] $short]
file rename -force $output.tmp $output
note "result: repaired, $left failing endpoints and limits left"
close $report
