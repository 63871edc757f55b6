# Clock tree of a layout at one corner: insertion delay, skew and the memories' clock lead
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

foreach name {CLOCK_CORNER CLOCK_DEF CLOCK_SPEF CLOCK_EXTRACTION CLOCK_LEFS CLOCK_LIBS CLOCK_SDC CLOCK_TABLE CLOCK_ROWS} {
    if {![info exists ::env($name)]} {
        puts "FAIL clocks: $name is not set"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)
set corner_names {slow Slow typ Typical fast Fast}
if {![dict exists $corner_names $corner]} {
    puts "FAIL clocks: unknown corner $corner"
    exit 1
}
# Spare cells that a change used, as the ECO stage lists them; none when CLOCK_SPARES_USED is unset or
# empty
set listed {}
if {[info exists ::env(CLOCK_SPARES_USED)] && $::env(CLOCK_SPARES_USED) ne ""} {
    set list_file $::env(CLOCK_SPARES_USED)
    if {![file readable $list_file]} {
        puts "FAIL clocks: missing file $list_file"
        exit 1
    }
    set listing [open $list_file]
    set list_lines [split [string trimright [read $listing] "\n"] "\n"]
    close $listing
    if {![string match "#*" [lindex $list_lines 0]]} {
        puts "FAIL clocks: $list_file does not begin with its header line"
        exit 1
    }
    foreach line $list_lines {
        if {[string match "#*" $line]} continue
        if {![regexp {^(spare_\S+)\t(sg13g2_\w+)\t(.+)$} $line -> name master role] || [dict exists $listed $name]} {
            puts "FAIL clocks: unparsed or repeated line in $list_file: $line"
            exit 1
        }
        dict set listed $name $master
    }
}

set inputs [concat $::env(CLOCK_DEF) $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_SDC)]
if {$::env(CLOCK_SPEF) ne "none"} {
    lappend inputs $::env(CLOCK_SPEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL clocks: missing file $file"
        exit 1
    }
}

# The extraction that the parasitics come from, for the table. The views' SPEF of each corner carries
# that corner's capacitance scale in its unit, and the flow's SPEF none.
set spef $::env(CLOCK_SPEF)
set extraction $::env(CLOCK_EXTRACTION)
if {$spef eq "none" || $extraction eq "none"} {
    set extraction [expr {$spef eq $extraction ? "none" : ""}]
}
switch -- [lindex $extraction 0] {
    none {
        set parasitics "none, so wires count as zero"
    }
    views {
        lassign $extraction - spef_corner scale
        if {$spef_corner ne $corner} {
            puts "FAIL clocks: the $corner corner was given the $spef_corner corner's parasitics, $spef"
            exit 1
        }
        set parasitics "$spef, the views' extraction of the [string tolower [dict get $corner_names $corner]] corner\
            with sign-off's RC scaling (capacitance x$scale, vias at the technology LEF's resistance)"
    }
    flow {
        set scale 1
        set parasitics "$spef, the flow's own extraction (vias at a tenth of the technology LEF's resistance,\
            no corner scaling)"
    }
    default {
        puts "FAIL clocks: no extraction known for $spef, so the table could not name it"
        exit 1
    }
}
if {$spef ne "none"} {
    set header [open $spef]
    set unit ""
    for {set count 0} {$count < 40 && [gets $header line] >= 0} {incr count} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit]} break
    }
    close $header
    if {![string is double -strict $unit] || abs($unit - $scale) > 1e-6} {
        puts "FAIL clocks: $spef has a capacitance unit of '$unit' pF, where its extraction gives $scale"
        exit 1
    }
}

# Layout, this corner's libraries alone and parasitics
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
if {$::env(CLOCK_SPEF) ne "none"} {
    read_spef $::env(CLOCK_SPEF)
}

# The constraints make the clocks propagated once the tree is built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Bounds on a memory clock pin's lead over the registers at its port, 0.3 ns either side of the
# flow's aim of 0.5 ns. Below 0.2 ns a data memory read keeps little more than the 0.4 ns that it
# has for wire and setup without the early clock. Above 0.8 ns the lead comes off the cycle of every
# memory input, and the enables need up to 1.0 ns of setup. Hold into the memory gains what the lead
# takes, so it sets no upper bound. The bounds come from the slow corner's read time, so the leads
# are judged there and only listed at the other corners.
set lead_low 0.2
set lead_high 0.8
set judged [expr {$corner eq "slow"}]

set block [ord::get_db_block]
set time_unit [sta::unit_scale_abbreviation time]
if {$time_unit ne "n"} {
    fail "clocks: times are in ${time_unit}s, not ns"
}

proc clean {name} {
    string map {\\ ""} $name
}

# Late rise arrival at a pin in ns, or empty where there is none
proc arrival {iterm} {
    set text [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if {![string is double -strict $text] || abs($text) > 1000} {
        fail "clocks: no arrival at [clean [$iterm getName]] ($text)"
        return ""
    }
    return $text
}

proc statistics {times} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Roles of the cells, from their Liberty
set roles {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master isBlock]} {
            dict set roles $name memory
            continue
        }
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            dict set roles $name none
        } elseif {[get_property $cell is_buffer]} {
            dict set roles $name buffer
        } elseif {[get_property $cell is_inverter]} {
            dict set roles $name inverter
        } else {
            dict set roles $name logic
        }
    }
}
proc role {inst} {
    dict get $::roles [[$inst getMaster] getName]
}

# Register clock pins by clock, from the timer
set registers {}
set register_clock {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![$clock is_propagated]} {
        fail "$clock_name: the clock is ideal, not propagated"
    }
    set pins {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[role [$iterm getInst]] eq "memory"} continue
        lappend pins $iterm
        dict lappend register_clock $iterm $clock_name
    }
    dict set registers $clock_name $pins
}
# Unused spare flops, whose clock is tied low on their group's tie cell until a change uses them, are
# the only registers without a clock. A used one must be listed, and is held to a free leaf below.
set spares 0
set used_flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    if {[role [$iterm getInst]] eq "memory"} continue
    if {[string match spare_* $name] && [dict exists $listed $name]} {
        lappend used_flops $iterm
        if {![dict exists $register_clock $iterm]} {
            fail "clocks: $name is listed as used but [get_full_name $pin] has no clock"
        }
        continue
    }
    if {[dict exists $register_clock $iterm]} {
        if {[string match spare_* $name]} {
            fail "clocks: $name is clocked but not listed as used"
        }
        continue
    }
    if {[string match spare_* $name]} {
        set tied 0
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal] && [[[$load getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tied 1
            }
        }
        if {$tied} {
            incr spares
            continue
        }
    }
    fail "clocks: [get_full_name $pin] has no clock"
}
dict for {name master} $listed {
    if {[$block findInst $name] eq "NULL"} {
        fail "clocks: $name is listed as used but is not in the layout"
    }
}
puts "clocks: $spares spare flops have their clock tied low, [llength $used_flops] used ones are listed"
dict for {iterm clocks} $register_clock {
    if {[llength $clocks] > 1} {
        fail "clocks: [clean [$iterm getName]] is clocked by [join $clocks {, }]"
    }
}

# Clock nets from each clock's port, through buffers, inverters and clock gates, with the cells
# passed on the way to each net
set tree {}
set memory_clock {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    set port NULL
    if {[llength $sources] == 1} {
        set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    }
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "$clock_name: the clock has no single port"
        continue
    }
    set root [$port getNet]
    set counts [dict create buffer 0 inverter 0 gate 0 level 0]
    dict set tree $clock_name cells $counts
    dict set tree $clock_name nets [dict create $root $counts]
    dict set tree $clock_name data {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set above [dict get $tree $clock_name nets $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set role [role $inst]
            if {[dict exists $register_clock $iterm]} continue
            if {$role eq "memory"} {
                if {[string match *_CLK [[$iterm getMTerm] getName]]} {
                    dict set memory_clock $iterm $clock_name
                } else {
                    dict lappend tree $clock_name data [clean [$iterm getName]]
                }
                continue
            }
            set output [$inst getFirstOutput]
            set kind $role
            if {$role eq "logic" && $output ne "NULL" && [sta::is_clock [sta::find_pin [$output getName]]]} {
                set kind gate
            }
            if {$kind eq "logic" || $kind eq "none" || $output eq "NULL" || [$output getNet] eq "NULL"} {
                dict lappend tree $clock_name data [clean [$iterm getName]]
                continue
            }
            set below $above
            dict incr below $kind
            dict incr below level
            dict set tree $clock_name nets [$output getNet] $below
            dict set tree $clock_name cells [dict incr counts $kind]
            lappend queue [$output getNet]
        }
    }
}

# Each used spare flop on a leaf that no clock gate drives
set free_leaves 0
foreach iterm $used_flops {
    if {![dict exists $register_clock $iterm]} continue
    set clock_name [lindex [dict get $register_clock $iterm] 0]
    set net [$iterm getNet]
    if {![dict exists $tree $clock_name nets $net]} {
        fail "clocks: [clean [$iterm getName]] is not on the tree of $clock_name"
    } elseif {[dict get $tree $clock_name nets $net gate] > 0} {
        fail "clocks: [clean [$iterm getName]] is on [$net getName], below a clock gate"
    } else {
        incr free_leaves
    }
}

# Every clock net of the tree with its parasitics
if {$::env(CLOCK_SPEF) ne "none"} {
    set drivers {}
    foreach clock [all_clocks] {
        dict set drivers [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
    }
    dict for {clock_name entry} $tree {
        foreach net [dict keys [dict get $entry nets]] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [clean [$iterm getName]] $clock_name
                }
            }
        }
    }
    set text [sta::redirect_string_begin]
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set sections 0
    set bare 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $name]} {
            incr sections
        } elseif {$name ne "" && $sections == 0} {
            fail "clocks: unexpected line in the parasitics report: $name"
        } elseif {$name ne "" && [dict exists $drivers [clean $name]]} {
            incr bare
        }
    }
    if {$sections != 2} {
        fail "clocks: the parasitics report has $sections of its 2 sections"
    }
    if {$bare} {
        fail "clocks: $bare clock nets of the tree have no parasitics"
    }
}

# Insertion delay and skew, for each clock and for each core
set rows {}
set summary {}
set summary_count {}
set tree_rows {}
dict for {clock_name pins} $registers {
    if {![llength $pins]} {
        fail "$clock_name: no register"
        continue
    }
    if {![dict exists $tree $clock_name]} continue
    set nets [dict get $tree $clock_name nets]
    set groups {}
    set unbuffered 0
    set unreached 0
    set inverted 0
    set levels {}
    foreach iterm $pins {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $nets $net]} {
            incr unreached
            continue
        }
        set counts [dict get $nets $net]
        if {[dict get $counts buffer] + [dict get $counts inverter] == 0} {
            incr unbuffered
        }
        if {[dict get $counts inverter] % 2} {
            incr inverted
        }
        lappend levels [dict get $counts level]
        set time [arrival $iterm]
        if {$time eq ""} continue
        set group rest
        regexp {^(g_core\[\d+\])\.} [clean [[$iterm getInst] getName]] -> group
        dict lappend groups all $time
        dict lappend groups $group $time
    }
    set total [llength $pins]
    if {$unreached} {
        fail "$clock_name: $unreached of $total register clock pins are reached through logic or not from the port"
    }
    if {$unbuffered} {
        fail "$clock_name: no buffer between the port and $unbuffered of $total register clock pins"
    }
    if {$inverted} {
        fail "$clock_name: $inverted of $total register clock pins see the clock inverted"
    }
    set data [dict get $tree $clock_name data]
    if {[llength $data]} {
        fail "$clock_name: the clock reaches [llength $data] data pins, such as [lindex $data 0]"
    }
    if {![dict exists $groups all]} continue
    set names [concat all [lsort -dictionary [lsearch -all -inline -not [dict keys $groups] all]]]
    if {[llength $names] == 2} {
        set names all
    }
    foreach group $names {
        lassign [statistics [dict get $groups $group]] low mean high
        lappend rows [format "%-11s %-10s %9d %7.3f %7.3f %7.3f %7.3f" $clock_name $group \
            [llength [dict get $groups $group]] $low $mean $high [expr {$high - $low}]]
    }
    dict set summary $clock_name [statistics [dict get $groups all]]
    dict set summary_count $clock_name [llength [dict get $groups all]]
    set cells [dict get $tree $clock_name cells]
    lappend tree_rows [format "%-11s %9d %9d %9d %9d" $clock_name [dict get $cells gate] [dict get $cells buffer] \
        [dict get $cells inverter] [tcl::mathfunc::max 0 {*}$levels]]
}

# Registers that capture a port's read data through buffers alone, as register clock pins. An
# inverter pair counts as a buffer, since repair buffers with those too.
proc capture_registers {memory port} {
    set found {}
    set read 0
    foreach iterm [$memory getITerms] {
        if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set queue [list [list [$iterm getNet] 0 0]]
        set loads 0
        set captured 0
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net inversions depth
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || $inst eq $memory} continue
                incr loads
                set role [role $inst]
                if {[dict exists $::register_clock [$inst findITerm CLK]] && [[$load getMTerm] getName] eq "D"} {
                    if {$inversions % 2 == 0} {
                        dict set found [$inst findITerm CLK] 1
                        incr captured
                    }
                } elseif {($role eq "buffer" || $role eq "inverter") && $depth < 8} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inversions + ($role eq "inverter")}] \
                            [expr {$depth + 1}]]
                    }
                }
            }
        }
        if {$loads} {
            incr read
            if {!$captured} {
                fail "[clean [$iterm getName]] reaches no register through buffers alone"
            }
        }
    }
    list $read [dict keys $found]
}

# Registers that launch a port's inputs through buffers and inverters, as register clock pins
proc launch_registers {memory port} {
    set found {}
    foreach iterm [$memory getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match ${port}_* $name] || [string match *_CLK $name] || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL" && [dict exists $::register_clock $clock_pin]} {
                dict set found $clock_pin 1
                break
            }
            if {[role $inst] ni {buffer inverter}} break
            set net NULL
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        }
    }
    dict keys $found
}

# Each memory clock pin against the mean arrival at the registers of its port
set memory_rows {}
set memory_times {}
set memories 0
foreach inst [$block getInsts] {
    if {[role $inst] ne "memory"} continue
    incr memories
    set memory_name [clean [$inst getName]]
    foreach port {A B} {
        set pin [$inst findITerm ${port}_CLK]
        if {$pin eq "NULL"} continue
        if {[$pin getNet] eq "NULL"} {
            fail "$memory_name/${port}_CLK is not connected"
            continue
        }
        if {![dict exists $memory_clock $pin]} {
            fail "$memory_name/${port}_CLK is not on the tree of any clock"
            continue
        }
        lassign [capture_registers $inst $port] read clock_pins
        set reference capture
        if {!$read} {
            set clock_pins [launch_registers $inst $port]
            set reference launch
        }
        if {![llength $clock_pins]} {
            fail "$memory_name/${port}_CLK: no register found at the port"
            continue
        }
        set pin_time [arrival $pin]
        if {$pin_time ne ""} {
            dict lappend memory_times [dict get $memory_clock $pin] $pin_time
        }
        set times {}
        foreach clock_pin $clock_pins {
            lappend times [arrival $clock_pin]
        }
        if {$pin_time eq "" || "" in $times} continue
        set mean [lindex [statistics $times] 1]
        set lead [expr {$mean - $pin_time}]
        set verdict ok
        if {!$judged} {
            set verdict ""
        } elseif {$lead < $lead_low || $lead > $lead_high} {
            set verdict FAIL
            fail [format "%s/%s_CLK leads its registers by %.3f ns, outside %.1f to %.1f ns" $memory_name $port \
                $lead $lead_low $lead_high]
        }
        lappend memory_rows [string trimright [format "%-34s %-5s %-10s %-9s %5d %7.3f %9.3f %7.3f  %s" $memory_name \
            ${port}_CLK [dict get $memory_clock $pin] $reference [llength $clock_pins] $pin_time $mean $lead $verdict]]
    }
}
if {!$memories} {
    fail "clocks: the layout has no memory"
}

# Summary rows for the table of every corner: registers, then the memory clock pins
set summary_rows {}
dict for {clock_name times} $summary {
    lassign $times low mean high
    set memory_count 0
    set memory_range [list - -]
    if {[dict exists $memory_times $clock_name]} {
        set pins [lsort -real [dict get $memory_times $clock_name]]
        set memory_count [llength $pins]
        set memory_range [list [format %.3f [lindex $pins 0]] [format %.3f [lindex $pins end]]]
    }
    lappend summary_rows [format "%-11s %-6s %9d %7.3f %7.3f %7.3f %7.3f %8d %7s %7s" $clock_name $corner \
        [dict get $summary_count $clock_name] $low $mean $high [expr {$high - $low}] $memory_count {*}$memory_range]
}

# Table
set libraries [lmap lib $::env(CLOCK_LIBS) {file rootname [file tail $lib]}]
set lines [list "[dict get $corner_names $corner] corner, [join $libraries {, }]" "Parasitics: $parasitics" ""]
lappend lines "Spare flops: $spares unused with their clock tied low, $free_leaves used on free clock leaves\
    ([dict size $listed] spare cells listed as used)" ""
lappend lines [format "%-11s %-10s %9s %7s %7s %7s %7s" clock group registers min mean max skew]
lappend lines {*}$rows ""
if {$judged} {
    lappend lines [format "%-11s %9s %9s %9s %9s" clock gates buffers inverters levels]
    lappend lines {*}$tree_rows ""
}
lappend lines [format "%-34s %-5s %-10s %-9s %5s %7s %9s %7s" memory pin clock registers count pin mean lead]
lappend lines {*}$memory_rows ""
foreach text $failures {
    lappend lines "FAIL $text"
}
if {[llength $failures]} {
    lappend lines "$corner corner FAIL: [llength $failures] problems"
} elseif {$judged} {
    lappend lines "$corner corner PASS: [llength $memory_rows] memory clock pins within $lead_low to $lead_high ns"
} else {
    lappend lines "$corner corner PASS: [llength $memory_rows] memory clock pins listed"
}
set table [open $::env(CLOCK_TABLE) w]
puts $table [join $lines "\n"]
close $table
set table [open $::env(CLOCK_ROWS) w]
puts $table [join $summary_rows "\n"]
close $table
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
