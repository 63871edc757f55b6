# Metal-only ECO on a routed database: the change's script joins spare cells to nets of the layout,
# found by query, and only the nets whose pins changed are routed again. No cell is added, removed,
# moved or resized, fillers included, so the base layers stay those of the release.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set work $::env(ECO_WORK)
file mkdir $work
set report [open $::env(ECO_REPORT) w]
proc note {{text ""}} {
    puts $::report $text
    puts $text
}

# The release's timing at both corners in every mode, for a change that chooses and orders its inputs
# by slack and arrival, and for the comparison after the change
source $::env(ECO_FLOW_DIR)/eco_timing.tcl
eco_read_libraries
read_db $input
set block [ord::get_db_block]
set db [ord::get_db]
eco_extract $work
set modes [eco_constrain $::env(ECO_SDCS)]
set before [eco_figures $modes $work]

# Latest arrival at a net's driver at the slow corner, and the worst setup slack of the paths through it
proc eco_driver_pin {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "[$net getName] has no driver"
    }
    get_pins [string cat [[$driver getInst] getName] / [[$driver getMTerm] getName]]
}
proc eco_arrival {net} {
    get_property [eco_driver_pin $net] arrival_max
}
proc eco_slack {net} {
    get_property [eco_driver_pin $net] slack_max
}

# Cells and the pins of each net as they stand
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

# Queries for the change's script
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    return $inst
}
proc eco_pin_net {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net's pins' middle, for choosing the spare closest to what it joins
proc eco_point {items} {
    set xs {}
    set ys {}
    foreach item $items {
        if {[string match *dbNet* $item]} {
            set driver [net_driver $item]
            if {$driver eq "NULL"} continue
            set item [$driver getInst]
        }
        lassign [centre $item] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "no placed pin to take a middle from"
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Spare cells by master, each with its group's tie net
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_\d+_} [$inst getName] -> line column]} continue
    dict lappend spares [[$inst getMaster] getName] $inst
}
if {![dict size $spares]} {
    error "no spare cell in $input"
}
set used {}
proc eco_group_of {inst} {
    regexp {^spare_\d+_\d+} [$inst getName] group
    return $group
}
proc eco_spare {master point role {group {}}} {
    set best NULL
    set best_distance 0
    foreach inst [dict get $::spares $master] {
        if {[dict exists $::used [$inst getName]]} continue
        if {$group ne {} && [eco_group_of $inst] ne $group} continue
        set here [distance [centre $inst] $point]
        if {$best eq "NULL" || $here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    if {$best eq "NULL"} {
        error "no unused $master left for $role"
    }
    dict set ::used [$best getName] [list $master $role]
    $best setDoNotTouch 0
    return $best
}

# The group nearest a point that still has an unused cell of each master
proc eco_group {point masters} {
    set free {}
    dict for {master insts} $::spares {
        foreach inst $insts {
            if {![dict exists $::used [$inst getName]]} {
                dict lappend free [eco_group_of $inst] $master
                dict set ::group_centre [eco_group_of $inst] [centre $inst]
            }
        }
    }
    set best {}
    set best_distance 0
    dict for {group available} $free {
        set missing 0
        foreach master $masters {
            set index [lsearch -exact $available $master]
            if {$index < 0} {
                set missing 1
                break
            }
            set available [lreplace $available $index $index]
        }
        if {$missing} continue
        set here [distance [dict get $::group_centre $group] $point]
        if {$best eq {} || $here < $best_distance} {
            set best $group
            set best_distance $here
        }
    }
    if {$best eq {}} {
        error "no spare group has [join $masters {, }] unused"
    }
    return $best
}
set group_centre {}

# Joins a spare's pin to a net, taking it off its tie net
set tie_nets {}
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            dict set ::tie_nets [$old getName] $old
        }
        $iterm disconnect
    }
    $iterm connect $net
}
proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create $::block $name
}

# Moves every load of a net onto another net
proc eco_move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $to
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
    }
}

# Clock leaf, reset and scan of a used spare flop, from the flops around it
source $::env(ECO_FLOW_DIR)/eco_spare_flop.tcl

source $::env(ECO_CHANGE)

# Ties that lost every pin but the tie cell's are left with it alone; put the tie nets' hold back
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}

# Routing layers as in the flow; the nets whose pins changed lose their wires and are routed again
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net]} continue
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# Antenna faults are bridged in metal, since no diode may be added
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
}

# Router markers, antennas, open nets, placement, supplies and the release's cells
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
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend changed "$name added"
        continue
    }
    lassign [dict get $cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed "$name resized"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend changed "$name moved"
    }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
    lappend changed "[expr {[dict size $cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
    lappend failures "cells of the release changed: [join [lrange $changed 0 9] {, }]"
}

# The used spares, for the checks that count them apart from the unused ones
set listing [open $::env(ECO_SPARES) w]
puts $listing "# instance\tmaster\trole"
dict for {name entry} $used {
    puts $listing [join [concat $name $entry] \t]
}
close $listing

note "Metal-only ECO of [file tail $input] with [file tail $::env(ECO_CHANGE)]"
note
note [format "changed: %d spare cells used, %d nets routed again, 0 cells added, resized, removed or moved" \
          [dict size $used] [llength $rerouted]]
dict for {name entry} $used {
    set box [[$block findInst $name] getBBox]
    note [format "  used %s %s (%s) at (%.2f, %.2f)" $name {*}$entry \
              [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
note "  nets routed again: [join $rerouted]"
note "router: $markers markers, $antennas antenna violations"
if {[llength $failures]} {
    note "result: failed, [join $failures {, }]"
    close $report
    exit 1
}

note
note "Release"
foreach line [eco_table $before] {
    note $line
}
note
write_db $output.tmp
file rename -force $output.tmp $output
note "result: changed, [file tail $output] written"
close $report
