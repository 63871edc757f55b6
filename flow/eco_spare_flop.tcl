# A used spare flop takes the clock leaf of the flops around it, their reset and scan enable, and a
# place in the scan chain of the nearest of them, between that flop and the one ahead of it. Every
# net that it joins keeps within the kit's fanout limit.

# Clock nets that reach the clock port through buffers and inverters alone, with no clock gate on the way
proc eco_free_clock {net port} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc eco_sinks {net} {
    expr {[llength [$net getITerms]] - 1}
}

# The kit's fanout limit of 8 binds the clock leaves too
set eco_leaf_limit 8

# The net on a pin of the nearest flop whose net has room for one more sink
proc eco_roomy_net {flops pin} {
    foreach inst $flops {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [eco_sinks $net] < $::eco_leaf_limit} {
            return $net
        }
    }
    error "no $pin net with room for another sink on the flops near [[lindex $flops 0] getName]"
}

proc eco_spare_flop {flop core_prefix port} {
    set here [centre $flop]
    set ::eco_flop_point $here

    # Design flops of the core on free clock leaves, nearest first
    set neighbours {}
    foreach inst [$::block getInsts] {
        if {[string first $core_prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        set master [$inst getMaster]
        if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
        lappend neighbours [list [distance [centre $inst] $here] $inst]
    }
    set neighbours [lmap entry [lsort -integer -index 0 $neighbours] { lindex $entry 1 }]
    set free {}
    foreach inst $neighbours {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [eco_free_clock $clock $port]} {
            lappend free $inst
        }
        if {[llength $free] >= 40} break
    }
    if {![llength $free]} {
        error "no flop of $core_prefix on a free $port leaf"
    }

    # Clock leaf with room under the fanout limit, the one with a pin nearest the flop, since every
    # micron of new clock wire toggles in every cycle, idle or not
    set leaf_flop NULL
    set leaf_distance 0
    foreach inst $free {
        set net [[$inst findITerm CLK] getNet]
        if {[eco_sinks $net] >= $::eco_leaf_limit} continue
        foreach iterm [$net getITerms] {
            set here [distance [centre [$iterm getInst]] $::eco_flop_point]
            if {$leaf_flop eq "NULL" || $here < $leaf_distance} {
                set leaf_flop $inst
                set leaf_distance $here
            }
        }
    }
    if {$leaf_flop eq "NULL"} {
        error "no free $port leaf with room for a sink near [$flop getName]"
    }
    set leaf [[$leaf_flop findITerm CLK] getNet]
    eco_connect $flop CLK $leaf
    eco_connect $flop RESET_B [eco_roomy_net [concat [list $leaf_flop] $free] RESET_B]
    eco_connect $flop SCE [eco_roomy_net [concat [list $leaf_flop] $free] SCE]

    # Into the chain ahead of a flop on the same leaf whose scan input comes straight from a flop
    set next NULL
    foreach inst [concat [lmap iterm [$leaf getITerms] { $iterm getInst }] $free] {
        if {$inst eq $flop || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set scan [[$inst findITerm SCD] getNet]
        if {$scan eq "NULL"} continue
        set driver [net_driver $scan]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm CLK] ne "NULL"} {
            set next $inst
            break
        }
    }
    if {$next eq "NULL"} {
        error "no scan flop near [$flop getName] takes its scan input from a flop"
    }
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        error "[$flop getName]/Q has no net"
    }
    set chain [[$next findITerm SCD] getNet]
    eco_connect $flop SCD $chain
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $output
    return [list [$leaf getName] [eco_sinks $leaf] [[[net_driver $chain] getInst] getName] [$next getName]]
}
