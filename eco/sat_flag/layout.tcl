# ECO 2: the sticky saturation flag of each core, in status word bit 25, from spare cells
#
#   saturated <= root_enable & ~(fits0 & fits1 & fits2 & fits3) | ~(~saturated | do_clear)
#   status bit 25 = offer_status ? saturated : the head entry's bit 25
#
# The slots' fit decisions, the error flags' hold term (~do_clear) and the queue's bit 25 were found
# in the release's netlist by their function (eco/sat_flag/nets.py); the root clock gate's enable and
# offer_status go by name.
source $::env(ECO_NETS)

# The two latest fit decisions of a core go straight into the NAND, the latest on its fastest input,
# and the two earlier ones through an AND
for {set core 0} {$core < 4} {incr core} {
    set prefix "g_core\[$core\].u_core."
    set fits {}
    foreach role {fits0 fits1 fits2 fits3} {
        dict set fits $role [eco_net $eco_nets($core,$role)]
    }
    set order [lsort -real -decreasing -index 1 [lmap role [dict keys $fits] { list $role [eco_arrival [dict get $fits $role]] }]]
    note "core $core: fit decisions by arrival in ns, latest first: $order"
    lassign [lmap entry $order { dict get $fits [lindex $entry 0] }] latest later early_a early_b
    set clear_n [eco_net $eco_nets($core,clear_n)]
    set enable [eco_pin_net ${prefix}u_root_gate.u_cell GATE]
    set offer [eco_net ${prefix}u_emit_queue.offer_status]
    set word [eco_net $eco_nets($core,word25)]

    # Set and hold terms and the flag in one group, the one nearest the fit decisions, whose paths
    # are the late ones
    set point [eco_point [dict values $fits]]
    set group [eco_group $point {sg13g2_and2_1 sg13g2_nand3_1 sg13g2_inv_2 sg13g2_nor2_1 sg13g2_a21o_1 sg13g2_sdfrbp_1}]
    set name eco2_c${core}
    set early [eco_new_net ${name}_early_fit]
    set clamped [eco_new_net ${name}_clamped]
    set clear [eco_new_net ${name}_clear]
    set hold [eco_new_net ${name}_hold]
    set next [eco_new_net ${name}_next]
    set flag [eco_new_net ${name}_saturated]
    set flag_n [eco_new_net ${name}_saturated_n]

    set cell [eco_spare sg13g2_and2_1 $point "core $core: the two earlier slots fit" $group]
    eco_connect $cell A $early_a
    eco_connect $cell B $early_b
    eco_connect $cell X $early

    set cell [eco_spare sg13g2_nand3_1 $point "core $core: a slot clamped" $group]
    eco_connect $cell A $latest
    eco_connect $cell B $later
    eco_connect $cell C $early
    eco_connect $cell Y $clamped

    set cell [eco_spare sg13g2_inv_2 $point "core $core: clear errors" $group]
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
    lassign [eco_spare_flop $flop $prefix] leaf sinks before after
    note "core $core: flag on clock leaf $leaf ($sinks sinks), in the scan chain between $before and $after"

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
