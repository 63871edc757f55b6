# Register behind every port of a netlist
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

foreach name {PORTS_NETLIST PORTS_TOP PORTS_LEFS PORTS_LIBS PORTS_SDC PORTS_LEVELS PORTS_TABLE} {
    if {![info exists ::env($name)]} {
        puts "FAIL ports: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(PORTS_NETLIST) $::env(PORTS_LEFS) $::env(PORTS_LIBS) $::env(PORTS_SDC)] {
    if {![file readable $file]} {
        puts "FAIL ports: missing file $file"
        exit 1
    }
}

# Netlist and the functional clocks
foreach lef $::env(PORTS_LEFS) {
    read_lef $lef
}
foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)
read_sdc $::env(PORTS_SDC)
set block [ord::get_db_block]

# A branch that passes more logic cells than this without a register fails the port
set level_limit $::env(PORTS_LEVELS)

proc clean {name} {
    string map {\\ ""} $name
}

# Roles of the cells: memory, register, buffer, inverter, tie (no input) or logic. A clock gate is a
# logic cell whose output is a clock, and is told apart per instance.
set registers {}
foreach inst [all_registers] {
    dict set registers [get_full_name $inst] 1
}
set roles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $roles $name]} continue
    if {[$master isBlock]} {
        dict set roles $name memory
        continue
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    if {$cell eq ""} {
        dict set roles $name none
    } elseif {[dict exists $registers [clean [$inst getName]]]} {
        dict set roles $name register
    } elseif {[get_property $cell is_buffer]} {
        dict set roles $name buffer
    } elseif {[get_property $cell is_inverter]} {
        dict set roles $name inverter
    } elseif {!$inputs} {
        dict set roles $name tie
    } else {
        dict set roles $name logic
    }
}
proc role {inst} {
    set role [dict get $::roles [[$inst getMaster] getName]]
    if {$role eq "logic"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
                return gate
            }
        }
    }
    return $role
}

# Clocks at the clock pins of registers and memories, and of clock gates when they are met
set pin_clocks {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        dict lappend pin_clocks [get_full_name $pin] [get_name $clock]
    }
}
proc clock_of {iterm} {
    set inst [$iterm getInst]
    set name [clean [$inst getName]]
    set clock_pins {}
    if {[role $inst] eq "memory"} {
        if {[regexp {^([A-Z])_} [[$iterm getMTerm] getName] -> side]} {
            set clock_pins [list $name/${side}_CLK]
        }
    } else {
        foreach other [$inst getITerms] {
            set pin [sta::find_pin [$other getName]]
            if {[$other isInputSignal] && [sta::is_clock $pin]} {
                lappend clock_pins [get_full_name $pin]
            }
        }
    }
    set found {}
    foreach pin $clock_pins {
        if {[dict exists $::pin_clocks $pin]} {
            lappend found {*}[dict get $::pin_clocks $pin]
        } else {
            foreach clock [get_property [get_pins $pin] clocks] {
                lappend found [get_name $clock]
            }
        }
    }
    if {![llength $found]} {
        return none
    }
    join [lsort -unique $found] +
}

# Instance name with its indices and the synthesis suffix taken off, and the pin for a memory
proc pattern {iterm} {
    set inst [$iterm getInst]
    set name [regsub {\$_[A-Z0-9_]+$} [clean [$inst getName]] ""]
    set name [regsub -all {\[\d+\]} $name {[*]}]
    if {[role $inst] eq "memory"} {
        append name / [regsub -all {\[\d+\]} [[$iterm getMTerm] getName] {[*]}]
    }
    return $name
}

# Every sequential pin that an input reaches. Buffers and inverters pass the level on, and a logic cell
# adds one, so the search takes the shortest count of logic levels to each net first.
proc trace_forward {port} {
    set result [dict create ends {} ports {} cut 0 problems {}]
    set start [$port getNet]
    set seen [dict create $start 0]
    set queue [list [list $start 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        if {[dict get $seen $net] < $level} continue
        foreach bterm [$net getBTerms] {
            if {$bterm ne $port && [$bterm getIoType] eq "OUTPUT"} {
                dict set result ports [$bterm getName] $level
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set role [role $inst]
            switch $role {
                register - memory - gate {
                    set name [clean [$iterm getName]]
                    if {![dict exists $result ends $name] || [lindex [dict get $result ends $name] 0] > $level} {
                        dict set result ends $name [list $level $iterm]
                    }
                    continue
                }
                none {
                    dict lappend result problems "no timing model for [clean [$inst getName]]"
                    continue
                }
            }
            set next $level
            if {$role eq "logic"} {
                incr next
                if {$next > $::level_limit} {
                    dict incr result cut
                    continue
                }
            }
            foreach output [$inst getITerms] {
                set load [$output getNet]
                if {![$output isOutputSignal] || $load eq "NULL"} continue
                if {[dict exists $seen $load] && [dict get $seen $load] <= $next} continue
                dict set seen $load $next
                if {$next == $level} {
                    set queue [linsert $queue 0 [list $load $next]]
                } else {
                    lappend queue [list $load $next]
                }
            }
        }
    }
    return $result
}

# Every sequential output behind an output, found the same way backward. A tie cell on the way is a
# constant input of the logic and ends its branch.
proc trace_backward {port} {
    set result [dict create ends {} ports {} cut 0 problems {}]
    set start [$port getNet]
    set seen [dict create $start 0]
    set queue [list [list $start 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        if {[dict get $seen $net] < $level} continue
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        set inputs {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend inputs [$bterm getName]
            }
        }
        if {[llength $drivers] + [llength $inputs] != 1} {
            set count [expr {[llength $drivers] + [llength $inputs]}]
            dict lappend result problems "net [clean [$net getName]] has [expr {$count ? "$count drivers" : "no driver"}]"
            continue
        }
        if {[llength $inputs]} {
            dict set result ports [lindex $inputs 0] $level
            continue
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set role [role $inst]
        switch $role {
            register - memory - gate {
                set name [clean [$driver getName]]
                if {![dict exists $result ends $name] || [lindex [dict get $result ends $name] 0] > $level} {
                    dict set result ends $name [list $level $driver]
                }
                continue
            }
            tie continue
            none {
                dict lappend result problems "no timing model for [clean [$inst getName]]"
                continue
            }
        }
        set next $level
        if {$role eq "logic"} {
            incr next
            if {$next > $::level_limit} {
                dict incr result cut
                continue
            }
        }
        foreach input [$inst getITerms] {
            set source [$input getNet]
            if {![$input isInputSignal] || $source eq "NULL"} continue
            if {[dict exists $seen $source] && [dict get $seen $source] <= $next} continue
            dict set seen $source $next
            if {$next == $level} {
                set queue [linsert $queue 0 [list $source $next]]
            } else {
                lappend queue [list $source $next]
            }
        }
    }
    return $result
}

proc group_of {name} {
    foreach {pattern group} {s_axis_* s_axis_* m_axis_* m_axis_* sb_* sb_* scan_* scan_* *_clk clocks *_rst_n resets} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return ""
}

# Each port traced, and its results gathered by group, bus and kind of path
set rows {}
set details {}
set ports 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL"} continue
    incr ports
    set group [group_of $name]
    if {$group eq ""} {
        fail "$name: the port is in no group"
        continue
    }
    set direction [string tolower [$port getIoType]]
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        fail "$name: the port is connected to nothing"
        continue
    }
    if {$direction eq "input"} {
        set result [trace_forward $port]
    } elseif {$direction eq "output"} {
        set result [trace_backward $port]
    } else {
        fail "$name: the port is $direction, which is not traced"
        continue
    }
    foreach problem [lsort -unique [dict get $result problems]] {
        fail "$name: cannot be traced, $problem"
    }
    if {[dict get $result cut]} {
        fail "$name: [dict get $result cut] branches pass $level_limit logic levels without a register"
    }
    set ends [dict get $result ends]
    if {![dict size $ends]} {
        fail "$name: no register within $level_limit logic levels"
        continue
    }

    # Registers of the port
    set levels {}
    set cells {}
    set clocks {}
    set patterns {}
    set instances {}
    dict for {pin entry} $ends {
        lassign $entry level iterm
        lappend levels $level
        dict set cells [[[$iterm getInst] getMaster] getName] 1
        dict set clocks [clock_of $iterm] 1
        dict incr patterns [pattern $iterm]
        dict set instances [$iterm getInst] 1
    }
    set levels [lsort -integer $levels]
    set path buffers
    if {[lindex $levels end] > 0} {
        set path logic
    }
    if {[dict size [dict get $result ports]]} {
        set path "$path, to [join [lsort [dict keys [dict get $result ports]]] {, }]"
    }

    # One row for the bits of a bus that share a path and a clock
    set bus $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> bus index
    set key [list $group $bus $direction $path [join [lsort [dict keys $clocks]] ,]]
    dict lappend rows $key $index
    if {![dict exists $details $key]} {
        dict set details $key [dict create low $level_limit high 0 cells {} instances {} patterns {}]
    }
    set entry [dict get $details $key]
    dict set entry low [expr {min([dict get $entry low], [lindex $levels 0])}]
    dict set entry high [expr {max([dict get $entry high], [lindex $levels end])}]
    dict set entry cells [dict merge [dict get $entry cells] $cells]
    dict set entry instances [dict merge [dict get $entry instances] $instances]
    set merged [dict get $entry patterns]
    dict for {pattern count} $patterns {
        dict incr merged $pattern $count
    }
    dict set entry patterns $merged
    dict set details $key $entry
}
if {!$ports} {
    fail "ports: the netlist has no port"
}

# Indices of a bus as ranges, highest first
proc ranges {indices} {
    if {$indices eq [list ""]} {
        return ""
    }
    set sorted [lsort -integer -decreasing $indices]
    set parts {}
    set high [lindex $sorted 0]
    set low $high
    foreach index [concat [lrange $sorted 1 end] -1] {
        if {$index == $low - 1 && $index >= 0} {
            set low $index
            continue
        }
        lappend parts [expr {$high == $low ? $high : "$high:$low"}]
        set high $index
        set low $index
    }
    return "\[[join $parts ,]\]"
}

# Table, groups in the order of the interface
proc compare_rows {a b} {
    set order {s_axis_* m_axis_* sb_* scan_* clocks resets}
    set rank [expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}]
    if {$rank} {
        return $rank
    }
    string compare [lrange $a 1 end] [lrange $b 1 end]
}
set lines [list "Registers behind the ports of [file tail $::env(PORTS_NETLIST)], searched through $level_limit logic levels" ""]
lappend lines [format "%-9s %-20s %-6s %5s %-8s %-6s %-11s %9s  %-45s  %s" group port dir ports path levels clock \
    registers cells instances]
set logic_ports {}
foreach key [lsort -command compare_rows [dict keys $rows]] {
    lassign $key group bus direction path clock
    set label "$bus[ranges [dict get $rows $key]]"
    set entry [dict get $details $key]
    set levels [dict get $entry low]
    if {[dict get $entry high] != $levels} {
        append levels - [dict get $entry high]
    }

    # The most common instance names first
    set names {}
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $entry patterns]]
    foreach {pattern count} [lrange $ranked 0 5] {
        lappend names "$pattern ($count)"
    }
    if {[llength $ranked] > 6} {
        lappend names "and [expr {[llength $ranked] / 2 - 3}] more"
    }

    lappend lines [format "%-9s %-20s %-6s %5d %-8s %-6s %-11s %9d  %-45s  %s" $group $label $direction \
        [llength [dict get $rows $key]] $path $levels $clock [dict size [dict get $entry instances]] \
        [join [lsort [dict keys [dict get $entry cells]]] ,] [join $names {, }]]
    if {$path ne "buffers"} {
        lappend logic_ports "$label ($direction): $path, $levels logic levels to its registers"
    }
}
lappend lines ""
lappend lines "Ports with logic between the port and the register, or a path on to another port:"
if {[llength $logic_ports]} {
    foreach text $logic_ports {
        lappend lines "  $text"
    }
} else {
    lappend lines "  none"
}
lappend lines ""
foreach text $failures {
    lappend lines "FAIL $text"
}
if {[llength $failures]} {
    lappend lines "PORTS FAIL: [llength $failures] problems"
} else {
    lappend lines "PORTS PASS: $ports ports traced to their registers"
}
set table [open $::env(PORTS_TABLE) w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
