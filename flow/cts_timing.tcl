# After the tree: early memory clocks, port budgets from the built tree, then setup and hold repair
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc is_flop {inst} {
    regexp {^sg13g2_s?dfrb} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock pins of the flops that capture a port's read data, or of those that launch its inputs where
# the port has no read data, through buffers from repair
proc port_registers {memory port} {
    foreach direction {output input} {
        set registers {}
        foreach iterm [$memory getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match "${port}_*" $name] || [$iterm getNet] eq "NULL"} continue
            if {[regexp {_(CLK|BIST_.*|DLY)$} $name]} continue
            if {$direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set nets [list [$iterm getNet]]
            for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    foreach other [$net getITerms] {
                        set inst [$other getInst]
                        if {$inst eq $memory} continue
                        if {$direction eq "output" && [$other isInputSignal]} {
                            if {[is_flop $inst] && [[$other getMTerm] getName] eq "D"} {
                                dict set registers [$inst getName] [$inst findITerm CLK]
                            } elseif {[is_buffer $inst]} {
                                lappend next [[$inst getFirstOutput] getNet]
                            }
                        } elseif {$direction eq "input" && [$other isOutputSignal]} {
                            if {[is_flop $inst]} {
                                dict set registers [$inst getName] [$inst findITerm CLK]
                            } elseif {[is_buffer $inst]} {
                                lappend next [[$inst findITerm A] getNet]
                            }
                        }
                    }
                }
                set nets $next
            }
        }
        if {[dict size $registers]} {
            return [dict values $registers]
        }
    }
    return {}
}

# Nets of the tree below a net, through its buffers and inverters but no gate, with their polarity
proc tree_nets {root} {
    set found [list [list $root 0]]
    set queue $found
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set next [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
            lappend found $next
            lappend queue $next
        }
    }
    return $found
}

# Early memory clocks. Each memory clock pin gets a buffer of its own, so that the long wire to the
# memory loads neither a gate nor a full leaf of the tree. The buffer's input goes on a net of the
# branch that the pin left, so that the memory stays behind exactly the gates it had, and on the one
# whose trial puts the pin nearest MEMORY_CLOCK_LEAD ahead of the mean arrival at the registers of that
# port. Only nets with fewer than 8 loads are tried, those with a driver near the moved pin first.
# A trial whose lead falls under MEMORY_CLOCK_LEAD_FLOOR is taken only when no trial reaches it, and
# then the one with the longest lead, marked in the report; the clock check after routing holds the
# leads to their bounds.
set lead $::env(MEMORY_CLOCK_LEAD)
set floor $::env(MEMORY_CLOCK_LEAD_FLOOR)
set reach [ord::microns_to_dbu 400]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set report [open $::env(REPORTS_DIR)/4_memory_clock.rpt w]
puts $report [format "%-38s %-5s %-46s %7s %9s %6s" memory port "buffer input" pin registers lead]
puts $report "leads under [format %.3f $floor] ns are marked 'under floor'"
set count 0
foreach entry $::memory_clocks {
    lassign $entry memory_name port mover_inst mover_pin former_name
    set memory [$block findInst $memory_name]
    set memory_pin [$memory findITerm $port]
    set mover [[$block findInst $mover_inst] findITerm $mover_pin]
    set registers [port_registers $memory [string index $port 0]]
    if {[llength $registers] == 0} {
        error "no registers found at $memory_name/$port"
    }
    set times [lmap register $registers { arrival $register }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set target [expr {$mean - $lead}]
    lassign [center [$mover getBBox]] pin_x pin_y

    # Shortlist by the driver's arrival, with 0.15 ns for the buffer and 0.3 ns with a program memory's gate
    set extra [expr {$mover_pin eq "CLK" ? 0.3 : 0.15}]
    set near {}
    set far {}
    foreach item [tree_nets [$block findNet $former_name]] {
        lassign $item net inverted
        if {$inverted} continue
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        set driver [driver_of $net]
        if {$loads >= 8 || $driver eq ""} continue
        lassign [center [$driver getBBox]] x y
        set candidate [list $net [expr {abs([arrival $driver] + $extra - $target)}] $x $y]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance <= $reach} {
            lappend near $candidate
        } elseif {$distance <= 3 * $reach} {
            lappend far $candidate
        }
    }
    set shortlist [lrange [concat [lsort -real -index 1 $near] [lsort -real -index 1 $far]] 0 7]

    set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$count"]
    set output [odb::dbNet_create $block "memory_clock_$count"]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $mover connect $output
    set best ""
    set longest ""
    foreach item $shortlist {
        lassign $item net -> x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set time [arrival $memory_pin]
        set miss [expr {abs($time - $target)}]
        set trial_lead [expr {$mean - $time}]
        puts [format "Memory clock trial: %s/%s on %s misses the aim by %.3f ns, lead %.3f ns" $memory_name $port \
            [$net getName] $miss $trial_lead]
        if {$trial_lead >= $floor && ($best eq "" || $miss < [lindex $best 1])} {
            set best [list $net $miss $x $y]
        }
        if {$longest eq "" || $trial_lead > [lindex $longest 1]} {
            set longest [list $net $trial_lead $x $y]
        }
        [$buffer findITerm A] disconnect
    }
    set mark ""
    if {$best eq ""} {
        set best $longest
        set mark " under floor"
        puts [format "Memory clock: no trial at %s/%s reaches the floor of %.3f ns; the longest lead is %.3f ns" \
            $memory_name $port $floor [lindex $longest 1]]
    }
    lassign $best net -> x y
    $buffer setLocation $x $y
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set time [arrival $memory_pin]
    puts $report [format "%-38s %-5s %-46s %7.3f %9.3f %6.3f%s" [string map {\\ ""} $memory_name] $port \
        [string map {\\ ""} [$net getName]] $time $mean [expr {$mean - $time}] $mark]
    incr count
}
close $report
global_connect

# Constraints again, so that the port budgets count from the tree's arrivals
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Slack at both corners
set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
