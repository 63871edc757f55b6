# Timing of a routed database at the sign-off corners, in every mode, on extracted wires

# Libraries of both corners, before the database
proc eco_read_libraries {} {
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
        read_liberty $lib
    }
}

# Sign-off extracts once with the kit's rules, then times the slow corner with the capacitance scaled
# by 1.12 and the fast corner with it scaled by 0.88, through the SPEF's unit. The same scaling is
# applied here.
proc eco_extract {work} {
    file mkdir $work
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $work/nominal.spef
    write_spef $nominal
    foreach {name scale} {max 1.12 min 0.88} {
        set input [open $nominal]
        set output [open $work/$name.spef w]
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
                puts $output "*C_UNIT $scale PF"
                break
            }
            puts $output $line
        }
        if {[eof $input]} {
            error "no *C_UNIT 1 PF line in $nominal"
        }
        fcopy $input $output
        close $input
        close $output
        read_spef -name $name $work/$name.spef
    }
    file delete $nominal $work/max.spef $work/min.spef
}

# A slow and a fast scene for each mode. The scenes are made before the constraints are read, because
# the port budgets take the registers' clock arrival at each scene.
proc eco_constrain {sdcs} {
    set ::clock_tree_built 1
    set modes {}
    foreach sdc $sdcs {
        set mode [lindex [split [file rootname [file tail $sdc]] _] end]
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef max
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef min
        lappend modes $mode $sdc
    }
    foreach {mode sdc} $modes {
        read_sdc -mode $mode $sdc
    }
    return [dict keys $modes]
}

# Worst slack and failing endpoints of setup and hold, and the slew, capacitance and fanout limits
# that fail, for each scene: {scene {setup_wns setup_fails hold_wns hold_fails limit_fails setup_short
# hold_short}}, where short counts the endpoints under the ECO's targets
proc eco_figures {modes work} {
    set figures {}
    set targets [list max [eco_target ECO_SETUP_TARGET] min [eco_target ECO_HOLD_SLACK_MARGIN]]
    foreach mode $modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set row {}
            set short {}
            foreach side {max min} {
                set fails 0
                set under 0
                foreach end [find_timing_paths -path_delay $side -scenes $scene \
                                 -slack_max [dict get $targets $side] -group_path_count 1000000 \
                                 -endpoint_path_count 1] {
                    set slack [get_property $end slack]
                    if {$slack < 0} {
                        incr fails
                    }
                    if {$slack < [dict get $targets $side]} {
                        incr under
                    }
                }
                lappend row [worst_slack -$side -scene $scene] $fails
                lappend short $under
            }
            set listing $work/limits_$scene.rpt
            report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene > $listing
            set input [open $listing]
            lappend row [regexp -all -line {\(VIOLATED\)\s*$} [read $input]] {*}$short
            close $input
            dict set figures $scene $row
        }
    }
    return $figures
}

# A target slack from the settings, 0 where none is set
proc eco_target {name} {
    expr {[info exists ::env($name)] ? $::env($name) : 0.0}
}

# Whether any scene fails a check or falls short of a target
proc eco_failing {figures} {
    dict for {scene row} $figures {
        lassign $row setup_wns setup_fails hold_wns hold_fails limit_fails setup_short hold_short
        if {$setup_fails + $hold_fails + $limit_fails + $setup_short + $hold_short > 0} {
            return 1
        }
    }
    return 0
}

# Table of the figures, one line a scene
proc eco_table {figures} {
    set lines [list [format "%-12s %10s %6s %6s %10s %6s %6s %7s" scene "setup WNS" fails short "hold WNS" fails \
                         short limits]]
    dict for {scene row} $figures {
        lassign $row setup_wns setup_fails hold_wns hold_fails limit_fails setup_short hold_short
        lappend lines [format "%-12s %10.3f %6d %6d %10.3f %6d %6d %7d" $scene $setup_wns $setup_fails $setup_short \
                           $hold_wns $hold_fails $hold_short $limit_fails]
    }
    return $lines
}
