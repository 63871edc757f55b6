# Placement check: the placed DEF and the flow's settings against the floorplan and scan targets
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}
proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text }
}

# A miss that signoff/pending lists under its key is reported as open and does not fail the check;
# a listed key that passes fails, so that its row is removed once the miss is mended.
set pending {}
if {[info exists ::env(CHECK_PENDING)]} {
    if {![file readable $::env(CHECK_PENDING)]} {
        puts "FAIL missing file $::env(CHECK_PENDING)"
        exit 1
    }
    set listing [open $::env(CHECK_PENDING)]
    foreach line [split [read $listing] "\n"] {
        if {[regexp {^(\S+)\s+(.+)$} [string trim $line] -> key reason]} { dict set pending $key $reason }
    }
    close $listing
}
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

foreach name {CHECK_DEF CHECK_FLOORPLAN_DEF CHECK_CONFIG CHECK_LEFS} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_CONFIG) $::env(CHECK_LEFS)] {
    if {![file readable $file]} {
        puts "FAIL missing file $file"
        exit 1
    }
}

# Flow settings, as plain assignments; any other line is an error
set settings {}
set config [open $::env(CHECK_CONFIG)]
set text [read $config]
close $config
regsub -all {\\\n\s*} $text " " text
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^include\s+\S+$} $line]} continue
    if {[regexp {^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?::=|\?=|=)\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
        continue
    }
    puts "FAIL unparsed line in $::env(CHECK_CONFIG): $line"
    exit 1
}
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        puts "FAIL setting $name is missing"
        exit 1
    }
    return [dict get $settings $name]
}
proc number {name} {
    set value [setting $name]
    if {![string is double -strict $value]} {
        puts "FAIL setting $name is not a number: $value"
        exit 1
    }
    return $value
}

# Spare cells that a change used, as the ECO stage lists them (instance, master and role a line after a
# header line); none when CHECK_SPARES_USED is unset or empty
set listed {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set list_file $::env(CHECK_SPARES_USED)
    if {![file readable $list_file]} {
        puts "FAIL missing file $list_file"
        exit 1
    }
    set listing [open $list_file]
    set list_lines [split [string trimright [read $listing] "\n"] "\n"]
    close $listing
    if {![string match "#*" [lindex $list_lines 0]]} {
        puts "FAIL $list_file does not begin with its header line"
        exit 1
    }
    foreach line $list_lines {
        if {[string match "#*" $line]} continue
        if {![regexp {^(spare_\S+)\t(sg13g2_\w+)\t(.+)$} $line -> name master role] || [dict exists $listed $name]} {
            puts "FAIL unparsed or repeated line in $list_file: $line"
            exit 1
        }
        dict set listed $name $master
    }
}

set window [number PIN_WINDOW]
set channel [number MACRO_CHANNEL]
set notch [number MACRO_NOTCH]

# Settings held to the floorplan targets
expect {[number OUTLINE_UTILIZATION] == 62} "outline sized at 62% utilization"
expect {[number OUTLINE_ASPECT] == 4} "outline aspect 4:1"
expect {$window >= 100} "pin windows at least 100 um ($window)"
set halo_x [lindex [setting MACRO_PLACE_HALO] 0]
expect {$channel >= 2 * $halo_x} "macro channels at least both halos ($channel um)"
expect {$notch > $channel} "soft blockages up to $notch um"
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
expect {[setting MIN_ROUTING_LAYER] in $layers} "lowest signal layer [setting MIN_ROUTING_LAYER]"
expect {[setting MAX_ROUTING_LAYER] eq "Metal5"} "highest signal layer [setting MAX_ROUTING_LAYER]"
set chain_plan [setting SCAN_CHAINS]
expect {$chain_plan eq "core_clk 14 stream_clk 2"} "scan plan: $chain_plan"

# Outline at the floorplan, with the scan flops in: the height rounds up to a row and the width to a
# site, which can only lower the utilization from its target. The outline counts the netlist's cells,
# so the tie cells that the floorplan puts in for its constants are left out here too.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL no design in $::env(CHECK_FLOORPLAN_DEF)"
    exit 1
}
proc microns {value} {
    ord::dbu_to_microns $value
}
set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
set site [[lindex [$block getRows] 0] getSite]
set least [expr {[number OUTLINE_UTILIZATION] * $height / ($height + [microns [$site getHeight]]) \
    * $width / ($width + [microns [$site getWidth]])}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $used / ($width * $height)}]
expect_listed placement_utilization {$utilization >= $least && $utilization <= [number OUTLINE_UTILIZATION]} \
    [format "outline at %.2f%% utilization (%.2f to %s)" $utilization $least [number OUTLINE_UTILIZATION]]
odb::dbBlock_destroy $block

# Layout
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL no design in $::env(CHECK_DEF)"
    exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set middle [expr {($core_lx + $core_ux) / 2}]
set window_lx [expr {$middle - $window / 2}]
set window_ux [expr {$middle + $window / 2}]

# Outline, and utilization after placement, where repair adds some points
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
expect {abs($aspect - 4) < 0.02} [format "core %.1f x %.1f um, aspect %.3f" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
expect {$unplaced == 0} "every instance placed ($unplaced unplaced)"
expect {$utilization <= 72} [format "placed at %.1f%% utilization (at most 72)" $utilization]

# Memories: flush with a long edge, pins facing the middle, clear of the windows, with channels
set rows {north {} south {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set lx [microns [$box xMin]]
    set ly [microns [$box yMin]]
    set ux [microns [$box xMax]]
    set uy [microns [$box yMax]]
    set name [$inst getName]
    set orient [$inst getOrient]
    set pin_ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        lappend pin_ys [expr {([microns [$pin yMin]] + [microns [$pin yMax]]) / 2}]
    }
    set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
    set facing [expr {$pin_y < ($ly + $uy) / 2 ? "south" : "north"}]
    if {abs($uy - $core_uy) < 0.01} {
        expect {$orient eq "R0" && $facing eq "south"} "$name flush north in $orient, pins facing $facing"
        dict lappend rows north [list $lx $ux $name $ly $uy]
    } elseif {abs($ly - $core_ly) < 0.01} {
        expect {$orient eq "MX" && $facing eq "north"} "$name flush south in $orient, pins facing $facing"
        dict lappend rows south [list $lx $ux $name $ly $uy]
    } else {
        fail "$name lies on neither long edge"
    }
    expect {$ux <= $window_lx || $lx >= $window_ux} "$name clear of the pin windows"
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
dict for {side spans} $rows {
    set spans [lsort -real -index 0 $spans]
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
        lassign $left -> left_ux left_name left_ly left_uy
        lassign $right right_lx -> right_name right_ly right_uy
        set gap [expr {$right_lx - $left_ux}]
        expect {$gap >= $channel - 0.01} [format "%s to %s: %.1f um" $left_name $right_name $gap]
        if {$gap < $notch && !($left_ux < $middle && $right_lx > $middle)} {
            set covered 0
            foreach box $blockages {
                lassign $box lx ly ux uy
                if {$lx <= $left_ux + 0.01 && $ux >= $right_lx - 0.01
                    && $ly <= max($left_ly, $right_ly) + 0.01 && $uy >= min($left_uy, $right_uy) - 0.01} {
                    set covered 1
                }
            }
            expect {$covered} "soft blockage between $left_name and $right_name"
        }
    }
}

# Pins: stream input in the north window, stream output and sideband in the south window, scan west
set sides {north {0 {}} south {0 {}} west {0 {}}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(s_axis_|stream_)} $name]} {
        set side north
    } elseif {[regexp {^(m_axis_|sb_|core_)} $name]} {
        set side south
    } elseif {[regexp {^scan_} $name]} {
        set side west
    } else {
        fail "pin $name has no side in the plan"
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set in_window [expr {$x >= $window_lx && $x <= $window_ux}]
    set layer_ok 1
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ni $layers} {
                set layer_ok 0
            }
        }
    }
    set placed [expr {[$bterm getFirstPinPlacementStatus] ne "NONE" && [llength [$bterm getBPins]] > 0}]
    switch $side {
        north { set right [expr {abs($y - $die_uy) < 1 && $in_window}] }
        south { set right [expr {abs($y - $die_ly) < 1 && $in_window}] }
        west { set right [expr {abs($x - $die_lx) < 1}] }
    }
    lassign [dict get $sides $side] count wrong
    if {!($placed && $right && $layer_ok)} {
        lappend wrong $name
    }
    dict set sides $side [list [incr count] $wrong]
}
dict for {side tally} $sides {
    lassign $tally count wrong
    set where [expr {$side eq "west" ? "on the west edge" : "in the $side window"}]
    expect {$count > 0 && [llength $wrong] == 0} "$count pins $where, on Metal1 to Metal5[expr {[llength $wrong] ? ", not: $wrong" : ""}]"
}

# Nothing on TopMetal2, and signal wires no higher than the highest signal layer
set top_level [[[$block getTech] findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set high 0
set decoder [odb::dbWireDecoder]
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                incr high
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in $path_ops && [[$decoder getLayer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
expect {$high == 0} "no wire on TopMetal2 or above [setting MAX_ROUTING_LAYER] ($high)"

# Spare cells: every group of the grid complete and fixed near its grid point. An unused cell has every
# input on the group's own tie cell and no output used. A used one, which must be listed, drives a net
# from inputs of which at least one is on a signal. A change may leave an input of a used cell on the
# tie cell as a constant low (the other data input of a multiplexer, for example), so those are listed
# in the report rather than failed.
set spare_list [setting SPARE_CELLS]
set spare_tie [setting SPARE_TIE]
set spare_columns [number SPARE_COLUMNS]
set spare_lines [number SPARE_LINES]
set spare_pitch [expr {($core_ux - $core_lx) / $spare_columns}]
set groups {}
set function_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_(\d+)_(\d+)_} $name -> line column]} {
        dict lappend groups [format "%d %d" $line [scan $column %d]] $inst
    } elseif {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        incr function_cells
    }
}
# Where each group lies: in the rows facing the memories' pins, or by the cells around it in a core
# or in the cluster logic between the cores
set tile 50.0
set owners {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set key [list [expr {int([microns [$box xMin]] / $tile)}] [expr {int([microns [$box yMin]] / $tile)}]]
    set owner [expr {[regexp {^g_core\\?\[(\d+)\\?\]} [$inst getName] -> index] ? "core $index" : "cluster"}]
    dict incr owners "$key $owner"
}
proc region_of {owners tile x y} {
    set counts {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set kx [expr {int($x / $tile) + $dx}]
            set ky [expr {int($y / $tile) + $dy}]
            foreach owner {"core 0" "core 1" "core 2" "core 3" "core 4" "core 5" cluster} {
                if {[dict exists $owners "$kx $ky $owner"]} {
                    dict incr counts $owner [dict get $owners "$kx $ky $owner"]
                }
            }
        }
    }
    set best cluster
    set most -1
    dict for {owner count} $counts {
        if {$count > $most} {
            set best $owner
            set most $count
        }
    }
    return $best
}
set regions {}

set spare_cells 0
set missing {}
set incomplete {}
set loose {}
set floating {}
set driving {}
set astray {}
set logic_cells 0
set used_cells {}
set unlisted {}
set idle {}
set unconnected {}
set unfed {}
set held {}
set undriven {}
dict for {key members} $groups {
    lassign $key line column
    if {$line >= $spare_lines || $column >= $spare_columns} {
        lappend astray "spare_${line}_$column"
    }
}
for {set line 0} {$line < $spare_lines} {incr line} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set group [format "spare_%d_%02d" $line $column]
        if {![dict exists $groups "$line $column"]} {
            lappend missing $group
            continue
        }
        set members [dict get $groups "$line $column"]
        incr spare_cells [llength $members]
        set masters [lsort [lmap inst $members {[$inst getMaster] getName}]]
        if {$masters ne [lsort [concat $spare_list [list $spare_tie]]]} {
            lappend incomplete $group
        }
        set tie [$block findInst ${group}_tie]
        set tie_net NULL
        if {$tie ne "NULL"} {
            set tie_net [[$tie getFirstOutput] getNet]
        }
        set lx Inf
        set ux -Inf
        set ly Inf
        foreach inst $members {
            if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
                lappend loose [$inst getName]
            }
            set box [$inst getBBox]
            set lx [expr {min($lx, [microns [$box xMin]])}]
            set ux [expr {max($ux, [microns [$box xMax]])}]
            set ly [expr {min($ly, [microns [$box yMin]])}]
            if {$inst eq $tie} continue

            # Inputs on the tie net, on another net or on none, and outputs in use
            set name [$inst getName]
            set tied {}
            set signals {}
            set open {}
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin "$name/[[$iterm getMTerm] getName]"
                if {[$iterm isInputSignal]} {
                    if {[$iterm getNet] eq "NULL"} {
                        lappend open $pin
                    } elseif {$tie_net ne "NULL" && [$iterm getNet] eq $tie_net} {
                        lappend tied $pin
                    } else {
                        lappend signals $pin
                    }
                } elseif {[$iterm getNet] ne "NULL"} {
                    lappend outputs $pin
                }
            }
            incr logic_cells
            set in_use [expr {[llength $outputs] > 0 || [llength $signals] > 0}]
            if {$in_use} {
                lappend used_cells $name
            }

            if {[dict exists $listed $name]} {
                if {!$in_use} {
                    lappend idle $name
                }
                lappend unconnected {*}$open
                lappend held {*}$tied
                if {![llength $signals]} {
                    lappend unfed $name
                }
                if {![llength $outputs]} {
                    lappend undriven $name
                }
                continue
            }
            if {$in_use} {
                lappend unlisted $name
            }
            lappend floating {*}$open {*}$signals
            lappend driving {*}$outputs
        }
        dict incr regions [region_of $owners $tile [expr {($lx + $ux) / 2}] $ly]
        if {$line == 0 || $line == $spare_lines - 1} {
            dict incr regions "pin bands"
        }
        set grid_x [expr {$core_lx + ($column + 0.5) * $spare_pitch}]
        if {abs(($lx + $ux) / 2 - $grid_x) > $spare_pitch / 4} {
            lappend astray $group
        }
    }
}
proc listing {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]" : ""}
}
set expected [expr {$spare_lines * $spare_columns}]
expect {[llength $missing] == 0} "spare groups present, [expr {$expected - [llength $missing]}] of $expected[listing $missing]"
expect {[llength $incomplete] == 0} "spare groups hold [llength $spare_list] cells and a tie cell each[listing $incomplete]"
expect {[llength $astray] == 0} [format "spare groups within a quarter pitch of their grid points (%.1f um)%s" \
    $spare_pitch [listing $astray]]
expect {[llength $loose] == 0} "spare cells fixed ([llength $loose] not)[listing $loose]"
expect {[llength $floating] == 0} "spare inputs on their group's tie cell ([llength $floating] not)[listing $floating]"
expect {[llength $driving] == 0} "spare outputs open ([llength $driving] used)[listing $driving]"

# Used spare cells against the list
set absent {}
dict for {name master} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        lappend absent $name
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend absent "$name ([[$inst getMaster] getName], listed as $master)"
    }
}
set unused_cells [expr {$logic_cells - [llength $used_cells]}]
expect {[llength $absent] == 0} "listed spare cells present as listed ([llength $absent] not)[listing $absent]"
expect {[llength $unlisted] == 0} "used spare cells listed ([llength $unlisted] not)[listing $unlisted]"
expect {[llength $idle] == 0} "listed spare cells used ([llength $idle] not)[listing $idle]"
expect {[llength $unconnected] == 0} "used spare inputs connected ([llength $unconnected] not)[listing $unconnected]"
expect {[llength $unfed] == 0} "used spare cells with an input off their tie cell ([llength $unfed] not)[listing $unfed]"
expect {[llength $undriven] == 0} "used spare cells driving a net ([llength $undriven] not)[listing $undriven]"
pass "[llength $used_cells] spare cells used, $unused_cells unused, [dict size $listed] listed"
if {[llength $held]} {
    pass "[llength $held] inputs of used spare cells held low on their tie cells[listing $held]"
}
set spread [join [lmap {region count} [lsort -stride 2 -index 0 $regions] {string cat "$count in $region"}] {, }]
set unserved {}
foreach region [lsort -unique [lmap key [dict keys $owners] {lrange $key 2 end}]] {
    if {![dict exists $regions $region]} {
        lappend unserved $region
    }
}
expect {[llength $unserved] == 0 && [dict exists $regions "pin bands"]} "spare groups by region: $spread[listing $unserved]"
pass [format "%d function cells and %d spare cells (%.2f%%)" $function_cells $spare_cells \
    [expr {100.0 * $spare_cells / $function_cells}]]

# Scan chains, traced from each scan input through buffers to its scan output
set scan_masters [dict values [setting SCAN_FLOP_MAP]]
set plain_masters [dict keys [setting SCAN_FLOP_MAP]]
set first_stage [setting SCAN_SYNC_FIRST_STAGE]
proc transparent {inst} {
    regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
# The next scan flop or scan output that a net reaches through buffers
proc successors {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[transparent $inst]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[successors [$output getNet]]
            }
        }
    }
    return $found
}

# Unused spare flops stay off the chains, with every input on their group's tie cell. A used one is
# a scan flop of the design like any other.
set scan_flops 0
set plain_flops 0
set spare_flops 0
set used_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
        if {$master in $scan_masters} { incr spare_flops }
        continue
    }
    if {$master in $scan_masters} { incr scan_flops }
    if {$master in $plain_masters} { incr plain_flops }
    if {[string match spare_* [$inst getName]] && $master in $scan_masters} {
        lappend used_flops [$inst getName]
    }
}
expect {$plain_flops == 0} "every flop a scan flop ($plain_flops plain)"
pass "$spare_flops unused spare scan flops are counted apart and belong to no chain"

set chain 0
set chained 0
set on_chain {}
foreach {clock count} $chain_plan {
    for {set n 0} {$n < $count} {incr n} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            fail "chain $chain: no scan_in\[$chain\]"
            incr chain
            continue
        }
        set next [successors [$scan_in getNet]]
        set length 0
        set clocks {}
        set last ""
        while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
            set flop [lindex $next 0 1]
            incr length
            dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
            set last [$flop getName]
            dict set on_chain $last $chain
            set output [$flop findITerm Q]
            if {[$output getNet] eq "NULL" || $length > $scan_flops} {
                set next {}
                break
            }
            set next [successors [$output getNet]]
        }
        set ends_right [expr {[llength $next] == 1 && [lindex $next 0 1] eq "scan_out\[$chain\]"}]
        expect {$ends_right && $length > 0} "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
        expect {[dict keys $clocks] eq [list $clock]} "chain $chain: clocked by [dict keys $clocks], planned $clock"
        expect {$last ne "" && ![regexp $first_stage $last]} "chain $chain: ends on $last"
        incr chained $length
        incr chain
    }
}
expect {$chained == $scan_flops} "every scan flop on a chain ($chained of $scan_flops)"
set unchained [lmap name $used_flops {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
expect {[llength $unchained] == 0} "used spare flops on chains, [expr {[llength $used_flops] - [llength $unchained]}]\
    of [llength $used_flops][listing $unchained]"

# Every clock gate opened by scan_en in shift
set gates 0
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    set net [[$inst findITerm SCE] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} break
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![transparent $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] >= 0} {
        incr opened
    }
}
expect {$gates > 0 && $opened == $gates} "clock gates on scan_en ($opened of $gates)"

# scan_en reaches every flop and gate through a buffer tree, no net of which has more than 8 loads
set widest 0
set reached 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[transparent $inst]} {
            lappend nets [[$inst getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
        }
    }
    set widest [expr {max($widest, $loads)}]
}
expect {$widest <= 8 && $reached == $scan_flops + $gates} "scan_en tree: $reached scan enables, at most $widest loads a net"

puts [expr {$failures ? "PLACEMENT CHECK FAILED: $failures" : "PLACEMENT CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
