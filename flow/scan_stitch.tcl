# Scan chains stitched by location, one clock domain to a chain, then the port buffers and spare cells
set block [ord::get_db_block]
set scan_masters [dict values $::env(SCAN_FLOP_MAP)]
set first_stage $::env(SCAN_SYNC_FIRST_STAGE)

# Port whose clock reaches a net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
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
    error "no clock port reaches net [$net getName]"
}

# Removes a net's driver once it drives nothing, and so on back towards the tie cell
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} return
    set driver [[lindex $iterms 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# A flop whose reset pin is driven by logic, not by a tie cell
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return [expr {[llength [[$reset getNet] getBTerms]] > 0 || [llength [[$reset getNet] getITerms]] > 1}]
}

# A flop that may end a chain, as a {x y instance} entry
proc can_end {member} {
    set flop [lindex $member 2]
    expr {![regexp $::env(SCAN_SYNC_FIRST_STAGE) [$flop getName]] && [has_reset $flop]}
}

# Scan flops by clock domain
set domains {}
set clock_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {![dict exists $clock_of $net]} {
        dict set clock_of $net [clock_port $net]
    }
    lassign [$inst getLocation] x y
    dict lappend domains [dict get $clock_of $net] [list $x $y $inst]
}

# Each chain takes a horizontal band of its domain's flops, goes east along the band's lower half and
# comes back west along the upper half, so that both ends lie near the scan pins on the west edge.
set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    set bands {}
    for {set band 0} {$band < $count} {incr band} {
        lappend bands [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    }

    # A band with no flop that may end a chain (see below) takes the nearest one in height from a
    # band that has two or more, since storage without a reset can fill a whole band
    for {set band 0} {$band < $count} {incr band} {
        set members [lindex $bands $band]
        if {[lsearch [lmap member $members { can_end $member }] 1] >= 0} continue
        set middle [lindex $members [expr {[llength $members] / 2}] 1]
        set best {}
        for {set other 0} {$other < $count} {incr other} {
            set enders [lsearch -all [lmap member [lindex $bands $other] { can_end $member }] 1]
            if {$other == $band || [llength $enders] < 2} continue
            foreach index $enders {
                set distance [expr {abs([lindex $bands $other $index 1] - $middle)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other $index]
                }
            }
        }
        if {$best eq ""} {
            error "chain [expr {$chain + $band}] has no flop with a reset that may end it"
        }
        lassign $best distance other index
        lset bands $band [concat $members [list [lindex $bands $other $index]]]
        lset bands $other [lreplace [lindex $bands $other] $index $index]
        puts "Scan chain [expr {$chain + $band}]: takes an end flop from chain [expr {$chain + $other}]"
    }

    foreach members $bands {
        set half [expr {[llength $members] / 2}]
        set order [concat \
            [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 0 [lrange $members $half end]]]
        set order [lmap member $order { lindex $member 2 }]

        # A chain ends on a flop with a reset that is no synchronizer's first stage, so that the scan
        # output is known after reset and no crossing reaches it
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            set flop [lindex $order $last]
            if {![regexp $first_stage [$flop getName]] && [has_reset $flop]} break
        }
        if {$last < 0} {
            error "chain $chain has no flop with a reset that may end it"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # Scan input, flop to flop, scan output
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set data [$scan_in getNet]
        if {$data eq "NULL"} {
            set data [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $data
        }
        foreach flop $order {
            [$flop findITerm SCD] connect $data
            set output [$flop findITerm Q]
            set data [$output getNet]
            if {$data eq "NULL"} {
                set data [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
                $output connect $data
            }
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $data
        if {$tied ne "NULL"} {
            remove_dead_drivers $tied
        }
        puts "Scan chain $chain: $clock, [llength $order] flops"
        incr chain
    }
}

# Port buffers, now that the scan ports have their chains
buffer_ports

# Spare cells, fixed before legalization
source [file join [file dirname [info script]] spare_cells.tcl]
