# Read-back of the hand-off abstract and one corner's timing model
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}

foreach name {VIEWS_TECH_LEF VIEWS_LEF VIEWS_LIB VIEWS_CORNER VIEWS_WRAPPER VIEWS_FIGURES VIEWS_SLOWER} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set corner $::env(VIEWS_CORNER)
set slower $::env(VIEWS_SLOWER)
foreach file [concat $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEF) $::env(VIEWS_LIB) $slower] {
    if {![file readable $file]} {
        puts "FAIL missing file $file"
        exit 1
    }
}

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)

# One cell named fluorite, in the library of this corner
set cells [get_lib_cells -quiet */fluorite]
if {[llength $cells] != 1} {
    puts "FAIL [file tail $::env(VIEWS_LIB)] holds [llength $cells] cells named fluorite"
    exit 1
}
set library [lindex [split [get_full_name [lindex $cells 0]] /] 0]
if {$library ne "fluorite_$corner"} {
    fail "[file tail $::env(VIEWS_LIB)] is library $library, not fluorite_$corner"
}

# Pins of the model, bit by bit
set model_pins [dict create]
foreach port [get_lib_pins $library/fluorite/*] {
    if {[$port is_bus]} continue
    dict set model_pins [get_name $port] [get_property $port direction]
}
set inputs [llength [lsearch -all [dict values $model_pins] input]]
set outputs [llength [lsearch -all [dict values $model_pins] output]]
puts "VIEWS $corner cell $library/fluorite: [dict size $model_pins] signal pins, $inputs in, $outputs out"

# Pins of the abstract: supplies on TopMetal1 only, signals at the edges and below TopMetal1
set master [[ord::get_db] findMaster fluorite]
if {$master eq "NULL"} {
    puts "FAIL [file tail $::env(VIEWS_LEF)] has no macro fluorite"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set abstract_pins [dict create]
set supplies {}
set sides [dict create north 0 south 0 east 0 west 0]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend layers [$layer getName]
            if {[$box yMax] == $height} { lappend edges north }
            if {[$box yMin] == 0} { lappend edges south }
            if {[$box xMax] == $width} { lappend edges east }
            if {[$box xMin] == 0} { lappend edges west }
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        if {$layers ne "TopMetal1"} {
            fail "supply pin $name has shapes off TopMetal1: $layers"
        }
        continue
    }
    dict set abstract_pins $name [string tolower [$mterm getIoType]]
    set edges [lsort -unique $edges]
    if {![llength $edges]} {
        fail "signal pin $name does not reach the edge"
    } else {
        dict incr sides [lindex $edges 0]
    }
    if {[lsearch -regexp $layers {^TopMetal}] >= 0} {
        fail "signal pin $name is on $layers"
    }
}
if {[lsort $supplies] ne {VDD VSS}} {
    fail "the abstract's supply pins are [list $supplies], not VDD and VSS"
}
set sides_text [join [lmap {side count} $sides { list $side $count }] ", "]
puts "VIEWS $corner abstract [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, [dict size $abstract_pins] signal pins ($sides_text), supplies [lsort $supplies]"

# Blockages over the whole outline from Metal1 to TopMetal1, which all carry wires or fill, and nothing at
# all on TopMetal2. The covered area is summed in strips between the boxes' x edges, so that boxes which
# overlap count once.
proc covered_area {boxes width height} {
    set clipped {}
    foreach box $boxes {
        lassign $box left bottom right top
        set left [expr {max($left, 0)}]
        set bottom [expr {max($bottom, 0)}]
        set right [expr {min($right, $width)}]
        set top [expr {min($top, $height)}]
        if {$left < $right && $bottom < $top} { lappend clipped [list $left $bottom $right $top] }
    }
    set edges [lsort -integer -unique [concat {*}[lmap box $clipped { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lmap box $clipped {
            if {[lindex $box 0] > $left || [lindex $box 2] < $right} continue
            list [lindex $box 1] [lindex $box 3]
        }]
        set reach 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span bottom top
            if {$top > $reach} {
                set area [expr {$area + ($top - max($bottom, $reach)) * ($right - $left)}]
                set reach $top
            }
        }
    }
    return $area
}
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outline [expr {wide($width) * $height}]
set before $failures
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set area [expr {[dict exists $obstructions $layer] ? [covered_area [dict get $obstructions $layer] $width $height] : 0}]
    if {$area < $outline} {
        fail "the abstract's obstruction on $layer covers [format %.1f [expr {100.0 * $area / $outline}]]% of the outline"
    }
}
set top_shapes [expr {[dict exists $obstructions TopMetal2] ? [llength [dict get $obstructions TopMetal2]] : 0}]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
if {$top_shapes} {
    fail "the abstract has shapes on TopMetal2, which belongs to the chip: $top_shapes"
} elseif {$failures == $before} {
    pass "the abstract blocks Metal1 to TopMetal1 over the whole outline and leaves TopMetal2 empty"
}

# Both views name the same pins with the same directions
set missing {}
foreach {name direction} $abstract_pins {
    if {![dict exists $model_pins $name]} {
        lappend missing $name
    } elseif {[dict get $model_pins $name] ne $direction} {
        fail "pin $name is $direction in the abstract and [dict get $model_pins $name] in the model"
    }
}
set extra [lmap name [dict keys $model_pins] { if {[dict exists $abstract_pins $name]} continue; set name }]
if {[llength $missing] || [llength $extra]} {
    fail "pins of the abstract missing from the model: [lrange $missing 0 9], of the model missing from the abstract: [lrange $extra 0 9]"
} else {
    pass "abstract and model have the same [dict size $model_pins] signal pins"
}

# The cell alone in a wrapper whose ports carry its pins
set buses [dict create]
foreach {name direction} $model_pins {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        set top [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
        dict set buses $base [list $direction $top]
    } else {
        dict set buses $name [list $direction -1]
    }
}
set wrapper [open $::env(VIEWS_WRAPPER) w]
puts $wrapper "module views_top ([join [dict keys $buses] {, }]);"
foreach {name shape} $buses {
    lassign $shape direction top
    puts $wrapper "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$name;"
}
puts $wrapper "  fluorite u_block ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(VIEWS_WRAPPER)
link_design views_top

# Arcs from the clock ports, with the load of the specification. The period only shifts the required
# times, and is taken off again.
set period 10.0
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name stream_clk -period $period [get_ports stream_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock stream_clk [get_ports {s_axis_tdata[*]}]
set_output_delay 0 -clock core_clk [get_ports m_axis_tvalid]
set_load 0.02 [all_outputs]

proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $ends] != 1} {
        fail "no timing path for $args"
        return {}
    }
    return [lindex $ends 0]
}
set figures [dict create]
foreach {figure delay} {m_axis_tvalid_clock_to_output_max max m_axis_tvalid_clock_to_output_min min} {
    set end [worst -to [get_ports m_axis_tvalid] -path_delay $delay]
    if {$end ne ""} { dict set figures $figure [expr {[$end data_arrival_time] * 1e9}] }
}
set end [worst -from [get_ports {s_axis_tdata[*]}] -path_delay max]
if {$end ne ""} { dict set figures s_axis_tdata_setup [expr {$period - [$end data_required_time] * 1e9}] }
set end [worst -from [get_ports {s_axis_tdata[*]}] -path_delay min]
if {$end ne ""} { dict set figures s_axis_tdata_hold [expr {[$end data_required_time] * 1e9}] }

set output [open $::env(VIEWS_FIGURES) w]
foreach {figure value} $figures {
    puts "VIEWS $corner $figure [format %.3f $value] ns"
    puts $output "$figure $value"
}
close $output

# A faster corner must be faster on both arcs
if {$slower ne ""} {
    set input [open $slower]
    set reference [dict create {*}[read $input]]
    close $input
    foreach figure {m_axis_tvalid_clock_to_output_max s_axis_tdata_setup} {
        if {![dict exists $figures $figure] || ![dict exists $reference $figure]} {
            fail "$figure is missing"
        } elseif {[dict get $figures $figure] >= [dict get $reference $figure]} {
            fail "$corner is not faster than slow: $figure [format %.3f [dict get $figures $figure]] ns against [format %.3f [dict get $reference $figure]] ns"
        } else {
            pass "$corner is faster than slow: $figure [format %.3f [dict get $figures $figure]] ns against [format %.3f [dict get $reference $figure]] ns"
        }
    }
}

if {$failures} {
    exit 1
}
