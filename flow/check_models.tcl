# Port slacks through one corner's timing model, held against the routed netlist's own
foreach name {MODELS_CORNER MODELS_LIBS MODELS_LIB MODELS_SLACKS MODELS_PORT_SDC MODELS_WRAPPER MODELS_TOLERANCE} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(MODELS_LIBS) $::env(MODELS_LIB) $::env(MODELS_SLACKS) $::env(MODELS_PORT_SDC)] {
    if {![file readable $file]} {
        puts "FAIL missing file $file"
        exit 1
    }
}
set corner $::env(MODELS_CORNER)
set tolerance $::env(MODELS_TOLERANCE)
set failures {}
proc fail {text} {
    lappend ::failures $text
}
proc report_failures {} {
    foreach text [lrange $::failures 0 9] {
        puts "FAIL $text"
    }
    if {[llength $::failures] > 10} { puts "FAIL and [expr {[llength $::failures] - 10}] more" }
}

# Ports of the block and their slacks: name, direction, setup, hold, kind
set input [open $::env(MODELS_SLACKS)]
set block [dict create]
foreach line [split [string trim [read $input]] "\n"] {
    dict set block [lindex $line 0] [lrange $line 1 end]
}
close $input
if {![dict size $block]} {
    puts "FAIL [file tail $::env(MODELS_SLACKS)] lists no port"
    exit 1
}

# The model, and the cells for the driving cell of the inputs
foreach lib $::env(MODELS_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MODELS_LIB)
set cells [get_lib_cells -quiet */fluorite]
if {[llength $cells] != 1} {
    puts "FAIL [file tail $::env(MODELS_LIB)] holds [llength $cells] cells named fluorite"
    exit 1
}
set library [lindex [split [get_full_name [lindex $cells 0]] /] 0]

set model_pins [dict create]
foreach pin [get_lib_pins $library/fluorite/*] {
    if {[$pin is_bus]} continue
    dict set model_pins [get_name $pin] [get_property $pin direction]
}
foreach {name fields} $block {
    set direction [lindex $fields 0]
    if {![dict exists $model_pins $name]} {
        fail "port $name of the block is missing from the model"
    } elseif {[dict get $model_pins $name] ne $direction} {
        fail "port $name is $direction in the block and [dict get $model_pins $name] in the model"
    }
}
foreach name [dict keys $model_pins] {
    if {![dict exists $block $name]} { fail "pin $name of the model is not a port of the block" }
}
if {[llength $failures]} {
    report_failures
    exit 1
}

# The model alone in a wrapper with the block's ports
set buses [dict create]
foreach {name fields} $block {
    set direction [lindex $fields 0]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        set top [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
        dict set buses $base [list $direction $top]
    } else {
        dict set buses $name [list $direction -1]
    }
}
set wrapper [open $::env(MODELS_WRAPPER) w]
puts $wrapper "module models_top ([join [dict keys $buses] {, }]);"
foreach {name shape} $buses {
    lassign $shape direction top
    puts $wrapper "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$name;"
}
puts $wrapper "  fluorite u_block ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(MODELS_WRAPPER)
link_design models_top
read_sdc $::env(MODELS_PORT_SDC)

proc port_slack {port side} {
    set direction [get_property $port direction]
    set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Each port bit by bit, shown by port group with the group's worst slacks and largest difference
proc group_of {name} { regsub {\[\d+\]$} $name {} }
set groups [dict create]
foreach {name fields} $block {
    lassign $fields direction block_setup block_hold kind
    set group [group_of $name]
    dict set groups $group kind $kind
    dict set groups $group bits [expr {[dict exists $groups $group bits] ? [dict get $groups $group bits] + 1 : 1}]
    if {$kind in {clock max_delay}} continue
    set port [get_ports $name]
    foreach side {setup hold} delay {max min} block_slack [list $block_setup $block_hold] {
        set model_slack [port_slack $port $delay]
        if {$block_slack eq "" && $model_slack eq ""} continue
        if {$block_slack eq ""} {
            fail "$corner $name has a $side path through the model and none in the block"
            continue
        }
        if {$model_slack eq ""} {
            fail "$corner $name has a $side path in the block and none through the model"
            continue
        }
        set difference [expr {($model_slack - $block_slack) * 1000}]
        foreach {key value} [list block $block_slack model $model_slack] {
            if {![dict exists $groups $group $side $key] || $value < [dict get $groups $group $side $key]} {
                dict set groups $group $side $key $value
            }
        }
        if {![dict exists $groups $group $side difference] || abs($difference) > abs([dict get $groups $group $side difference])} {
            dict set groups $group $side difference $difference
        }
        if {abs($difference) > $tolerance} {
            fail "$corner $name $side slack [format %.3f $model_slack] ns through the model, [format %.3f $block_slack] ns in the block, [format %+.1f $difference] ps"
        }
    }
}

puts ""
puts "Port slacks at the $corner corner in ns, and the largest difference of a bit, model less block, in ps (at most $tolerance)"
puts [format "%-16s %4s  %8s %8s %7s  %8s %8s %7s" port bits "setup" "model" "diff" "hold" "model" "diff"]
foreach group [lsort -dictionary [dict keys $groups]] {
    set row [format "%-16s %4d " $group [dict get $groups $group bits]]
    set kind [dict get $groups $group kind]
    if {$kind eq "clock"} {
        puts "$row  clock, no data path"
        continue
    }
    if {$kind eq "max_delay"} {
        puts "$row  bounded by a maximum delay without clock latency, not compared"
        continue
    }
    foreach side {setup hold} {
        if {![dict exists $groups $group $side]} {
            append row [format " %8s %8s %7s " - - -]
            continue
        }
        append row [format " %8.3f %8.3f %+7.1f " [dict get $groups $group $side block] \
                        [dict get $groups $group $side model] [dict get $groups $group $side difference]]
    }
    puts $row
}
puts ""

if {[llength $failures]} {
    report_failures
    puts "FAIL $corner model $library differs from the routed netlist at [llength $failures] port checks"
    exit 1
}
puts "ok   $corner model $library agrees with the routed netlist within $tolerance ps at every compared port"
