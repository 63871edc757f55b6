# Setup repair on the placed design, so that its slack shows what the RTL must change; hold waits for the tree
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

# Unit of a pin, with the core index left out so that the cores' paths fall together
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^g_core\[\d+\]\.u_core\.(u_[a-z0-9_]+)} $name -> unit]} {
        return "core $unit"
    }
    if {[regexp {^g_core\[\d+\]\.u_core\.} $name]} {
        return "core"
    }
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return [expr {[string first / $name] < 0 ? "port" : "top"}]
}

# Worst path of each start and end unit pair among the 2000 worst endpoints
set report [open $::env(REPORTS_DIR)/3_place_paths.rpt w]
puts $report [format "setup at placement: worst slack %.3f ns, total negative slack %.3f ns" \
    [worst_slack -max] [total_negative_slack -max]]
puts $report ""
puts $report [format "%8s %6s %6s  %-28s %-28s %s" slack depth paths "from unit" "to unit" "worst path"]
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    set key [list [unit_of $from] [unit_of $to]]
    set depth [expr {([llength [get_property $path_end points]] - 1) / 2}]
    if {![dict exists $worst $key]} {
        dict set worst $key [list [get_property $path_end slack] $depth 1 [get_full_name $from] [get_full_name $to]]
    } else {
        dict set worst $key [lreplace [dict get $worst $key] 2 2 [expr {[lindex [dict get $worst $key] 2] + 1}]]
    }
}
foreach {key row} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $row slack depth count from to
    puts $report [format "%8.3f %6d %6d  %-28s %-28s %s -> %s" $slack $depth $count {*}$key $from $to]
}
close $report
