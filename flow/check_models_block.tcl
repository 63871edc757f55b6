# Port slacks of the routed netlist at one corner, and the same constraints for the model's wrapper
foreach name {MODELS_NETLIST MODELS_LIBS MODELS_SPEF MODELS_SDC MODELS_SLACKS MODELS_PORT_SDC} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(MODELS_NETLIST) $::env(MODELS_LIBS) $::env(MODELS_SPEF) $::env(MODELS_SDC)] {
    if {![file readable $file]} {
        puts "FAIL missing file $file"
        exit 1
    }
}
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

foreach lib $::env(MODELS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MODELS_NETLIST)
link_design fluorite

# Read-back of the netlist with this corner's parasitics. Every net that has a load must be annotated.
# A driver without a load (the memories' unused outputs) has no wire, so the SPEF has no net for it.
read_spef $::env(MODELS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split [string trim $report] "\n"] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match {Found *} $name]} continue
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is not in the netlist"
        continue
    }
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} { lappend unannotated $name }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets have no parasitics in [file tail $::env(MODELS_SPEF)], such as [lrange $unannotated 0 4]"
} else {
    puts "ok   every loaded net has parasitics in [file tail $::env(MODELS_SPEF)]"
}

# Constraints as signed off, with clocks through the built tree
set ::clock_tree_built 1
read_sdc $::env(MODELS_SDC)
report_worst_slack -max
report_worst_slack -min

# Worst slack of each port, and whether a port budget or a maximum delay gives it
proc port_slack {port side} {
    set direction [get_property $port direction]
    set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [expr {[$end is_path_delay] ? "max_delay" : "budget"}]]
        }
    }
    return $worst
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set output [open $::env(MODELS_SLACKS) w]
foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set port [get_ports $name]
    set setup [port_slack $port max]
    set hold [port_slack $port min]
    set kind [lsort -unique [concat [lindex $setup 1] [lindex $hold 1]]]
    if {$name in $clock_ports} { set kind clock }
    puts $output [list $name [get_property $port direction] [lindex $setup 0] [lindex $hold 0] [join $kind ,]]
}
close $output

# Constraints of the wrapper, from the written ones. A port budget that counts from a register's clock pin
# is moved to the clock port by that pin's arrival, late for -max and early for -min as the timer takes it:
# an input arrives that much later, and an output is required that much later. Commands that name the
# block's own pins, cells or nets are left out, since the wrapper has none. The derates stay, because
# the models' clock-to-output arcs carry no on-chip variation, which the chip adds as the wrapper does,
# while their setup and hold arcs carry it already and the timer derates no check.
set resolved [file rootname $::env(MODELS_PORT_SDC)]_resolved.sdc
write_sdc -digits 6 $resolved
set input [open $resolved]
set text [read $input]
close $input

set reader [interp create -safe]
$reader eval {
    set commands {}
    proc object {kind args} { list $kind [lindex $args end] }
    foreach kind {ports pins cells nets clocks lib_cells} { interp alias {} get_$kind {} object $kind }
    proc unknown {args} { lappend ::commands $args; return }
}
$reader eval $text
set commands [$reader eval {set commands}]
interp delete $reader

proc is_object {word} {
    expr {[llength $word] == 2 && [lindex $word 0] in {ports pins cells nets clocks lib_cells}}
}
proc objects {word} {
    if {[is_object $word]} { return [list $word] }
    if {[llength $word] > 1 && [lsearch -not -exact [lmap item $word { is_object $item }] 1] < 0} { return $word }
    return {}
}
proc render {word} {
    set found [objects $word]
    if {![llength $found]} { return [list $word] }
    set text [lmap object $found { format {[get_%s %s]} [lindex $object 0] [list [lindex $object 1]] }]
    expr {[llength $text] == 1 ? [lindex $text 0] : "\[list [join $text]\]"}
}

set lines {}
set dropped 0
foreach command $commands {
    set name [lindex $command 0]
    if {$name eq "current_design"} continue
    set inside 0
    set reference ""
    set words [lrange $command 1 end]
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word eq "-reference_pin"} {
            set reference [lindex [lindex $words $at+1] 1]
            set words [lreplace $words $at $at+1]
            incr at -1
            continue
        }
        foreach object [objects $word] {
            if {[lindex $object 0] in {pins cells nets}} { set inside 1 }
        }
    }
    if {$inside} {
        incr dropped
        continue
    }
    if {$reference eq ""} {
        lappend lines [join [concat $name [lmap word $words { render $word }]]]
        continue
    }
    if {$name ni {set_input_delay set_output_delay} || [lsearch -regexp $words {^-(clock_fall|network_latency_included|source_latency_included)$}] >= 0} {
        fail "can't move to the clock port: $command"
        continue
    }
    set sides [lmap side {max min} { if {"-$side" in $words || ("-max" ni $words && "-min" ni $words)} { set side } else continue }]
    set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
    foreach side $sides {
        set arrival [get_property [get_pins $reference] arrival_${side}_rise]
        set delay [expr {$name eq "set_input_delay" ? [lindex $words 0] + $arrival : [lindex $words 0] - $arrival}]
        lappend lines [join [concat $name [format %.6f $delay] -$side [lmap word [lrange $words 1 end] { render $word }]]]
    }
}
set output [open $::env(MODELS_PORT_SDC) w]
puts $output [join $lines "\n"]
close $output
puts "ok   [llength $lines] port constraints for the wrapper, $dropped on the block's inside left out"

if {$failures} {
    exit 1
}
