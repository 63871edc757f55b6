# Registers behind every memory input: none may have an asynchronous set or clear in use
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

foreach name {MEMORY_NETLIST MEMORY_TOP MEMORY_LEFS MEMORY_LIBS MEMORY_TABLE} {
    if {![info exists ::env($name)]} {
        puts "FAIL memory inputs: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(MEMORY_NETLIST) $::env(MEMORY_LEFS) $::env(MEMORY_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL memory inputs: missing file $file"
        exit 1
    }
}

foreach lef $::env(MEMORY_LEFS) {
    read_lef $lef
}
foreach lib $::env(MEMORY_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MEMORY_NETLIST)
link_design $::env(MEMORY_TOP)
set block [ord::get_db_block]

proc clean {name} {
    string map {\\ ""} $name
}

# Roles of the cell masters
set registers {}
foreach inst [all_registers] {
    dict set registers [[sta::sta_to_db_master [$inst liberty_cell]] getName] 1
}
set roles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $roles $name]} continue
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    if {[$master isBlock]} {
        dict set roles $name memory
    } elseif {[dict exists $registers $name]} {
        dict set roles $name register
    } elseif {!$inputs} {
        dict set roles $name tie
    } else {
        dict set roles $name logic
    }
}

# The asynchronous set and clear pins of the kit's registers and latches
set async_pins {RESET_B SET_B}

# A pin is inactive when a tie cell or a constant drives it
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [dict get $::roles [[[$driver getInst] getMaster] getName]] eq "tie"} {
            return 1
        }
    }
    return 0
}

# Registers, memories and ports that reach a net through logic, found backward
proc sources {start} {
    set found [dict create registers {} ports {} memories {} ties 0]
    set seen [dict create $start 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set found ports [$bterm getName] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            switch [dict get $::roles [[$inst getMaster] getName]] {
                register {
                    dict set found registers [clean [$inst getName]] $inst
                    continue
                }
                memory {
                    dict set found memories [clean [$inst getName]] 1
                    continue
                }
                tie {
                    dict incr found ties
                    continue
                }
            }
            foreach input [$inst getITerms] {
                set source [$input getNet]
                if {![$input isInputSignal] || $source eq "NULL" || [dict exists $seen $source]} continue
                dict set seen $source 1
                lappend queue $source
            }
        }
    }
    return $found
}

# Every signal input of every memory but its clocks
set memories 0
set pins 0
set checked {}
set table [open $::env(MEMORY_TABLE) w]
foreach inst [$block getInsts] {
    if {[dict get $roles [[$inst getMaster] getName]] ne "memory"} continue
    incr memories
    set memory [clean [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {_CLK$} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "$memory/$pin is not connected"
            continue
        }
        incr pins
        set found [sources $net]
        foreach port [dict keys [dict get $found ports]] {
            fail "$memory/$pin: port $port reaches it through logic alone"
        }
        set cleared {}
        dict for {name register} [dict get $found registers] {
            dict set checked $name 1
            foreach async [$register getITerms] {
                if {[[$async getMTerm] getName] ni $async_pins || [tied $async]} continue
                lappend cleared "$name/[[$async getMTerm] getName] on [clean [[$async getNet] getName]]"
            }
        }
        if {[llength $cleared]} {
            fail "$memory/$pin: [llength $cleared] asynchronous sets or clears in use, first [lindex [lsort $cleared] 0]"
        }
        puts $table [format "%-40s %-14s %5d registers %3d memories %5d ties" $memory $pin \
            [dict size [dict get $found registers]] [dict size [dict get $found memories]] [dict get $found ties]]
    }
}
close $table

if {!$memories} {
    fail "memory inputs: the netlist holds no memory"
}
puts "Memory inputs: $memories memories, $pins pins, [dict size $checked] registers behind them"
if {[llength $failures]} {
    puts "MEMORY FAIL [llength $failures] pins or registers"
    exit 1
}
puts "MEMORY PASS"
