# Routed layout with one setup path and one hold path made to fail, for the ECO's failing case
source $::env(ECO_FLOW_DIR)/eco_timing.tcl
eco_read_libraries
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
eco_extract $::env(CASE_WORK)
eco_constrain $::env(ECO_SDCS)

# Cells of a path's data side, from its start, as {instance input_pin output_pin delay}
proc path_cells {path_end} {
    set cells {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $pin direction] eq "output"
            && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous]]} {
            set delay [expr {[get_property $point arrival] - $previous_arrival}]
            lappend cells [list [get_full_name [get_cells -of_objects $pin]] $previous $pin $delay]
        }
        set previous $pin
        set previous_arrival [get_property $point arrival]
    }
    return $cells
}

# Edits inside an incremental global route, as in the ECO
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}

# Setup: along the worst slow path, cell after cell becomes the smallest of its kind, and where that is
# not enough, cells of CASE_DELAY_CELL go one by one in front of its end, until the path misses by 50 ps
# or more. On release 3.1's layout three smaller cells and one sg13g2_buf_1 made the miss 118 ps, and
# the same with one sg13g2_dlygate4sd3_1 641 ps.
set delay_cell $::env(CASE_DELAY_CELL)
if {[[ord::get_db] findMaster $delay_cell] eq "NULL"} {
    error "no cell $delay_cell in the libraries"
}
set path_end [lindex [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1 -sort_by_slack] 0]
set before [get_property $path_end slack]
set endpoint [get_full_name [get_property $path_end endpoint]]
set slowed {}
set after $before
foreach cell [path_cells $path_end] {
    set inst [$block findInst [lindex $cell 0]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> family size] || $size == 1} continue
    if {[[ord::get_db] findMaster ${family}_1] eq "NULL"} continue
    replace_cell [lindex $cell 0] ${family}_1
    lappend slowed [list [lindex $cell 0] $master ${family}_1]
    set after [worst_slack -max -scene func_slow]
    if {$after <= -0.05} break
}
set delays {}
while {$after > -0.05 && [llength $delays] < 8} {
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $endpoint] \
        -buffer_name eco_case_delay -net_name eco_case_delay]
    lappend delays [get_full_name $delay]
    set after [worst_slack -max -scene func_slow]
}
if {$after > -0.05} {
    error [format "the worst setup path still has %.3f ns with %d cells made smallest and %d of %s" \
        $after [llength $slowed] [llength $delays] $delay_cell]
}
foreach change $slowed {
    lassign $change name from to
    puts "setup: $name $from -> $to"
}
foreach name [concat [lmap change $slowed { lindex $change 0 }] $delays] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
puts [format "setup: %d cells made smaller and %d of %s before %s, func_slow setup WNS %.3f -> %.3f ns" \
    [llength $slowed] [llength $delays] $delay_cell $endpoint $before $after]

# Hold: of the fast paths within the hold margin, the delay cells and buffers whose delay most exceeds
# their path's slack are taken out, each with its loads joined to its input net, until hold fails. Wires
# and loads shift as a cell goes, so one removal alone need not make its path fail.
set candidates {}
foreach path_end [find_timing_paths -path_delay min -scenes func_fast -slack_max $::env(HOLD_SLACK_MARGIN) \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    foreach cell [path_cells $path_end] {
        set inst [$block findInst [lindex $cell 0]]
        if {![regexp {^sg13g2_(dlygate|buf_)} [[$inst getMaster] getName]]} continue
        lappend candidates [concat $cell $slack [expr {$slack - [lindex $cell 3]}]]
    }
}
if {![llength $candidates]} {
    error "no delay cell or buffer on the paths within the hold margin"
}
set taken {}
set after [worst_slack -min -scene func_fast]
foreach candidate [lsort -real -index end $candidates] {
    if {$after < 0 || [llength $taken] == 5} break
    lassign $candidate name input_pin output_pin delay before
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {[llength [$output_net getBTerms]]} continue
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    dict set touched [$input_net getName] 1
    lappend taken $name
    set after [worst_slack -min -scene func_fast]
    puts [format "hold: %s (%s, %.3f ns) taken out of a path with %.3f ns of hold slack, func_fast hold WNS %.3f ns" \
        $name $master $delay $before $after]
}
if {$after >= 0} {
    error "taking out [join $taken {, }] leaves hold met"
}

# The nets of both edits routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(CASE_WORK)/route_drc.rpt -verbose 1
set report [open $::env(CASE_WORK)/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers} {
    error "$markers router markers after routing the case"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(CASE_OUTPUT)
