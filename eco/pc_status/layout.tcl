# Where the program counter joins each core's status word in the released layout.
#
# In the release, status bits 31:16 are zero, so synthesis folded the status word out of bits 16 to 24
# of the core's output word: each of those bits is the queue head's data, gated off while the status
# packet is offered. The patch ORs offer_status AND pc[k] into each bit where the core drives it, ahead
# of the output merge, which is exactly the patched RTL's offer_status ? status_word : queue data.

# Registers by their RTL names, without the suffix that synthesis gives each flop
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    regsub {\$.*$} [$inst getName] {} register
    dict set registers $register $inst
}
proc register_net {name} {
    set key [string map {[ \\[ ] \\]} $name]
    if {![dict exists $::registers $key]} {
        error "no register $name in the database"
    }
    set iterm [[dict get $::registers $key] findITerm Q]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "register $name drives no net"
    }
    return [$iterm getNet]
}

# The net that a core drives for one bit of its output word: traced back from the merge's skid register
# through the merge's gates and the flow's buffers to the first net that a gate of the core drives
proc core_word_nets {bit} {
    set flop [dict get $::registers [string map {[ \\[ ] \\]} "u_output_merge.u_output_slice.skid_data\[$bit\]"]]
    set front [list [[$flop findITerm D] getNet]]
    set seen {}
    set found {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $drivers] != 1} continue
        set inst [[lindex $drivers 0] getInst]
        if {[regexp {^g_core\\\[(\d+)\\\]\.u_core\.} [$inst getName] -> core]} {
            dict lappend found $core $net
            continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
    return $found
}

# One copy of the patch a core, on bits 16 to 24
set word_nets {}
for {set bit 16} {$bit <= 24} {incr bit} {
    dict for {core found} [core_word_nets $bit] {
        if {[llength $found] != 1} {
            error "bit $bit of core $core reaches the merge on [llength $found] nets"
        }
        dict set word_nets $core $bit [lindex $found 0]
    }
}
set cores [lsort -integer [dict keys $word_nets]]
if {![llength $cores] || [lindex $cores end] != [llength $cores] - 1} {
    error "cores found at the merge: $cores"
}
foreach core $cores {
    set prefix "eco1_core${core}_"
    set bindings [dict create offer_status [register_net "g_core\[$core\].u_core.u_emit_queue.offer_status"]]
    for {set index 0} {$index < 9} {incr index} {
        set bit [expr {16 + $index}]
        set word [dict get $word_nets $core $bit]
        dict set bindings "fetch_pc\[$index\]" [register_net "g_core\[$core\].u_core.u_sequencer.pc\[$index\]"]
        dict set bindings "word_in\[$index\]" [eco_split_driver $word "${prefix}word_in_$index"]
        dict set bindings "word_out\[$index\]" $word
    }
    eco_copy $prefix $bindings
}
