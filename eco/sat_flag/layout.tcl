# ECO 2: the sticky saturation flag of each core, in status word bit 25, from spare cells
#
#   saturated <= root_enable & ~(fits0 & fits1 & fits2 & fits3) | ~(~saturated | do_clear)
#   status bit 25 = offer_status ? saturated : the head entry's bit 25
#
# The slots' fit decisions, the error flags' hold term (~do_clear) and the queue's bit 25 were found
# in the release's netlist by their function (eco/sat_flag/nets.py); the root clock gate's enable and
# offer_status go by name.
source $::env(ECO_NETS)

for {set core 0} {$core < 4} {incr core} {
    set prefix "g_core\[$core\].u_core."

    # Each slot's fit decision, or its complement, from the nets that carry it with room for a load:
    # the one through which the release's paths have the most slack, since the tap's wire slows them.
    # At most one slot of a core can take its complement.
    set best {}
    for {set slot 0} {$slot < 4} {incr slot} {
        foreach sense {fits clamps} {
            foreach name $eco_nets($core,$sense$slot) {
                set net [eco_net $name]
                set option [list $slot $sense $net [eco_arrival $net] [eco_slack $net]]
                if {![dict exists $best $slot,$sense] || [lindex $option 4] > [lindex [dict get $best $slot,$sense] 4]} {
                    dict set best $slot,$sense $option
                }
            }
        }
    }
    set choice {}
    set choice_score {}
    foreach complement {none 0 1 2 3} {
        set slots {}
        foreach slot {0 1 2 3} {
            set sense [expr {$slot eq $complement ? "clamps" : "fits"}]
            if {![dict exists $best $slot,$sense]} {
                set slots {}
                break
            }
            lappend slots [dict get $best $slot,$sense]
        }
        if {![llength $slots]} continue
        set score [tcl::mathfunc::min {*}[lmap slot $slots { lindex $slot 4 }]]
        if {$choice_score eq {} || $score > $choice_score} {
            set choice $slots
            set choice_score $score
        }
    }
    if {![llength $choice]} {
        error "core $core: no choice of nets covers the four slots with one complement at most"
    }

    # The two latest go straight into the NAND, the latest on its fastest input, and the earlier two
    # through an AND. A complement can only go into the earlier pair, where a multiplexer passes the
    # other fit while it is low and its own tied-low input otherwise.
    set slots [lsort -real -decreasing -index 3 $choice]
    set complement [lsearch -index 1 $slots clamps]
    if {$complement >= 0} {
        set slots [concat [lreplace $slots $complement $complement] [list [lindex $slots $complement]]]
    }
    note "core $core: slots as wired (slot, sense, arrival and slack in ns): [lmap slot $slots {
        list [lindex $slot 0] [lindex $slot 1] [format %.3f [lindex $slot 3]] [format %.3f [lindex $slot 4]] }]"
    lassign [lmap slot $slots { lindex $slot 2 }] latest later early_a early_b
    set early_cell [expr {[lindex $slots 3 1] eq "clamps" ? "sg13g2_mux2_1" : "sg13g2_and2_1"}]

    set clear_n [eco_net [lindex $eco_nets($core,clear_n) 0]]
    set enable [eco_pin_net ${prefix}u_root_gate.u_cell GATE]
    set offer [eco_net ${prefix}u_emit_queue.offer_status]
    set word [eco_net [lindex $eco_nets($core,word25) 0]]

    # Set and hold terms and the flag in one group, the one nearest the fit decisions, whose paths
    # are the late ones
    set point [eco_point [list $latest $later $early_a $early_b]]
    set group [eco_group $point [list $early_cell sg13g2_nand3_1 sg13g2_nor2_1 sg13g2_a21o_1 sg13g2_sdfrbp_1]]
    set name eco2_c${core}
    set early [eco_new_net ${name}_early_fit]
    set clamped [eco_new_net ${name}_clamped]
    set clear [eco_new_net ${name}_clear]
    set hold [eco_new_net ${name}_hold]
    set next [eco_new_net ${name}_next]
    set flag [eco_new_net ${name}_saturated]
    set flag_n [eco_new_net ${name}_saturated_n]

    set cell [eco_spare $early_cell $point "core $core: the two earlier slots fit" $group]
    if {$early_cell eq "sg13g2_and2_1"} {
        eco_connect $cell A $early_a
        eco_connect $cell B $early_b
    } else {
        eco_connect $cell A0 $early_a
        eco_connect $cell S $early_b
    }
    eco_connect $cell X $early

    set cell [eco_spare sg13g2_nand3_1 $point "core $core: a slot clamped" $group]
    eco_connect $cell A $latest
    eco_connect $cell B $later
    eco_connect $cell C $early
    eco_connect $cell Y $clamped

    # The hold term's weak driver sits in the control registers, away from the group, so the clear is
    # inverted beside it and the inverter drives the long wire
    set cell [eco_spare sg13g2_inv_2 [eco_point [list $clear_n]] "core $core: clear errors"]
    eco_connect $cell A $clear_n
    eco_connect $cell Y $clear

    set cell [eco_spare sg13g2_nor2_1 $point "core $core: flag held unless cleared" $group]
    eco_connect $cell A $flag_n
    eco_connect $cell B $clear
    eco_connect $cell Y $hold

    set cell [eco_spare sg13g2_a21o_1 $point "core $core: flag set by a clamp as the root clock runs" $group]
    eco_connect $cell A1 $enable
    eco_connect $cell A2 $clamped
    eco_connect $cell B1 $hold
    eco_connect $cell X $next

    set flop [eco_spare sg13g2_sdfrbp_1 $point "core $core: saturated" $group]
    eco_connect $flop D $next
    eco_connect $flop Q $flag
    eco_connect $flop Q_N $flag_n
    lassign [eco_spare_flop $flop $prefix core_clk] leaf sinks chain_before chain_after
    note "core $core: flag on clock leaf $leaf ($sinks sinks), in the scan chain between $chain_before and $chain_after"

    # Status word bit 25: the queue's own bit, OR the flag while a status word is offered
    set point [eco_point [list $word $offer]]
    set status [eco_new_net ${name}_status25]
    set cell [eco_spare sg13g2_a21o_1 $point "core $core: status word bit 25"]
    eco_move_loads $word $status
    eco_connect $cell A1 $flag
    eco_connect $cell A2 $offer
    eco_connect $cell B1 $word
    eco_connect $cell X $status
}
