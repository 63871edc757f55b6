# Route check: the routed DEF for open nets, supplies, macros, router markers and slack
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}

# A miss that signoff/pending lists under its key is reported as open and does not fail the check;
# a listed key that passes fails, so that its row is removed once the miss is mended.
set pending {}
if {![file readable $::env(CHECK_PENDING)]} {
    puts "FAIL missing file $::env(CHECK_PENDING)"
    exit 1
}
set listing [open $::env(CHECK_PENDING)]
foreach line [split [read $listing] "\n"] {
    if {[regexp {^(\S+)\s+(.+)$} [string trim $line] -> key reason]} { dict set pending $key $reason }
}
close $listing
proc expect_listed {key condition text} {
    global pending
    set met [uplevel 1 [list expr $condition]]
    if {![dict exists $pending $key]} {
        if {$met} { pass $text } else { fail $text }
    } elseif {$met} {
        fail "$text, but $key is still listed as pending"
    } else {
        puts "open $text ($key: [dict get $pending $key])"
    }
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_DRC CHECK_ROUTE_METRICS CHECK_SLACK CHECK_PENDING} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_DRC) $::env(CHECK_ROUTE_METRICS) \
                  $::env(CHECK_SLACK)] {
    if {![file readable $file]} {
        puts "FAIL missing file $file"
        exit 1
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Signal nets: every net with two or more pins has wires
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] of $signal_nets signal nets unrouted, first [lrange $unrouted 0 4]"
} else {
    pass "$signal_nets signal nets routed"
}

# Supplies: every supply pin of every cell and memory on a supply net of its kind
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] of $supply_pins supply pins unconnected, first [lrange $loose 0 4]"
} else {
    pass "$supply_pins supply pins connected"
}

# Macros: placed and fixed, inside the core, clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        lassign $other other_name lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            fail "$name overlaps $other_name"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pass "[llength $macros] memories checked for place and overlap"

# Legal placement of every cell
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
} else {
    pass "placement legal"
}

# Router markers left by the last detailed route, in its report and its metrics
package require json
proc metrics {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [json::json2dict $text]
}
set report [open $::env(CHECK_DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set route [metrics $::env(CHECK_ROUTE_METRICS)]
if {![dict exists $route detailedroute__route__drc_errors]} {
    fail "no router marker count in [file tail $::env(CHECK_ROUTE_METRICS)]"
} else {
    set markers [expr {max($markers, [dict get $route detailedroute__route__drc_errors])}]
}
expect_listed routing {$markers == 0} "$markers router markers after detailed route"

# Worst setup and hold slack of the flow's final report, over its corners
set final [metrics $::env(CHECK_SLACK)]
foreach {kind key} {setup finish__timing__setup__ws hold finish__timing__hold__ws} {
    if {![dict exists $final $key] || ![string is double -strict [dict get $final $key]]} {
        fail "no $kind slack in [file tail $::env(CHECK_SLACK)]"
        continue
    }
    set worst [dict get $final $key]
    expect_listed slack {$worst >= 0} "worst $kind slack $worst ns"
}

puts [expr {$failures ? "ROUTE CHECK FAILED: $failures" : "ROUTE CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
