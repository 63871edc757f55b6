# Functional ECO on a routed database: the cells of a synthesized patch are inserted at the points that
# the change's own script names, with every cell of the database locked in place, and only the nets
# that the patch touches are routed again
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set work $::env(ECO_WORK)
file mkdir $work
set report [open $::env(ECO_REPORT) w]
proc note {{text ""}} {
    puts $::report $text
    puts $text
}

read_db $input
set block [ord::get_db_block]
set db [ord::get_db]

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

# The patch netlist: one module of plain cells, as synthesis writes it
set source [open $::env(ECO_PATCH_NETLIST)]
set text [read $source]
close $source
if {![regexp {module\s+(\w+)\s*\(([^)]*)\);(.*)endmodule} $text -> patch_module patch_ports body]} {
    error "no module in $::env(ECO_PATCH_NETLIST)"
}
set patch_cells {}
foreach {match master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $body] {
    set connections {}
    foreach {pin_match pin signal} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
        if {[regexp {'} $signal]} {
            error "patch cell $name ties $pin to a constant"
        }
        dict set connections $pin $signal
    }
    if {[$db findMaster $master] eq "NULL"} {
        error "patch cell $name: no master $master"
    }
    lappend patch_cells [list $name $master $connections]
}
set port_names [lmap port [split $patch_ports ,] { string trim $port }]
if {![llength $patch_cells]} {
    error "no cells in $::env(ECO_PATCH_NETLIST)"
}

# The change's script names, for each copy of the patch, the database net of every port bit. It may
# first take a net's driver onto a net of its own with eco_split_driver, where the patch sits between
# a driver and its loads.
proc eco_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    return $inst
}
proc eco_output_net {inst_name pin} {
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}
proc eco_split_driver {net name} {
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] != 1} {
        error "[$net getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set split [odb::dbNet_create $::block $name]
    $driver disconnect
    $driver connect $split
    lappend ::split_nets [$net getName] $name
    return $split
}

set copies {}
set split_nets {}
proc eco_copy {prefix bindings} {
    lappend ::copies [list $prefix $bindings]
}
source $::env(ECO_CHANGE)
if {![llength $copies]} {
    error "$::env(ECO_CHANGE) names no copy of the patch"
}

# Routing layers and barred cells as in the flow; fillers go, and come back after legalization
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# The patch's cells and inner nets, named after the copy. A patch input that a net of the database
# feeds is taken through a buffer of its own beside that net's driver, so that the release's paths see
# one more pin and the new wires, which can be long, hang on the buffer.
set buffer_master [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "no master $::env(ECO_ISOLATION_BUFFER)"
}
set added {}
set buffers {}
proc isolated {prefix signal net} {
    set key $prefix/$signal
    if {[dict exists $::isolated_nets $key]} {
        return [dict get $::isolated_nets $key]
    }
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] != 1} {
        error "[$net getName] has [llength $drivers] drivers"
    }
    set name $prefix[string map {[ _ ] {}} $signal]
    set buffer [odb::dbInst_create $::block $::buffer_master ${name}_buffer]
    set output [odb::dbNet_create $::block $name]
    foreach mterm [$::buffer_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        [$buffer findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "OUTPUT" ? $output : $net}]
    }
    set box [[[lindex $drivers 0] getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend ::added $buffer
    dict set ::placed $buffer 1
    dict set ::isolated_nets $key $output
    return $output
}
set isolated_nets {}
set placed {}
foreach copy $copies {
    lassign $copy prefix bindings
    set inner {}
    foreach cell $patch_cells {
        lassign $cell name master connections
        set inst [odb::dbInst_create $block [$db findMaster $master] $prefix[string trim $name _]]
        lappend added $inst
        dict for {pin signal} $connections {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$master has no pin $pin"
            }
            if {[dict exists $bindings $signal]} {
                set net [dict get $bindings $signal]
                if {[$iterm isInputSignal] && [dict exists $nets [$net getName]]} {
                    set net [isolated $prefix $signal $net]
                }
            } elseif {[regsub {\[.*} $signal {}] in $port_names} {
                error "copy $prefix binds no net to $signal"
            } elseif {[dict exists $inner $signal]} {
                set net [dict get $inner $signal]
            } else {
                set net [odb::dbNet_create $block $prefix[string trim $signal _]]
                dict set inner $signal $net
            }
            $iterm connect $net
        }
    }
}
global_connect

# Each new cell starts at the median of the centres of the nets it joins, over the database's cells
# and the new cells already placed, so that it sits among the pins that it drives and reads. A cell
# that joins only other new cells waits for them.
proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst in $::added && ![dict exists $::placed $inst]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set waiting [lmap inst $added { if {[dict exists $placed $inst]} continue; set inst }]
while {[llength $waiting]} {
    set left {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set centre [net_centre [$iterm getNet]]
            if {[llength $centre]} {
                lappend xs [lindex $centre 0]
                lappend ys [lindex $centre 1]
            }
        }
        if {![llength $xs]} {
            lappend left $inst
            continue
        }
        $inst setLocation [median $xs] [median $ys]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
    if {[llength $left] == [llength $waiting]} {
        error "[join [lmap inst $left { $inst getName }]] join no placed cell"
    }
    set waiting $left
}

# Legalize the new cells around the others, which are locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $added} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect

# What changed, fillers apart
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master location orient
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
set removed {}
set fillers_removed 0
dict for {name row} $cells {
    if {[$block findInst $name] ne "NULL"} continue
    if {[[$db findMaster [lindex $row 0]] getType] eq "CORE_SPACER"} {
        incr fillers_removed
    } else {
        lappend removed $name
    }
}

# Nets whose pins changed lose their wires and are routed again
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

# Rerouted long nets can break antenna rules again, so repair and route until none is left
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
}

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
if {[llength $moved] || [llength $resized] || [llength $removed]} {
    lappend failures "cells of the database moved, resized or removed"
}

note "Functional ECO of [file tail $input] with $patch_module ([llength $patch_cells] cells a copy)"
note
note "copies: [llength $copies]"
foreach {net split} $split_nets {
    note "  driver of $net taken onto $split"
}
note [format "changed: %d added, %d resized, %d removed, %d moved, %d nets routed again, %d fillers placed anew" \
          [llength $added] [llength $resized] [llength $removed] [llength $moved] [llength $rerouted] $fillers_removed]
foreach inst $added {
    set box [$inst getBBox]
    note [format "  added %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
              [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
foreach {label names} [list resized $resized removed $removed moved $moved] {
    if {[llength $names]} {
        note "  $label: [join $names]"
    }
}
note "  nets routed again: [join $rerouted]"
note "router: $markers markers, $antennas antenna violations"
if {[llength $failures]} {
    note "result: failed, [join $failures {, }]"
    close $report
    exit 1
}
write_db $output.tmp
file rename -force $output.tmp $output
note "result: inserted, [file tail $output] written"
close $report
