# Stream input in the north window, stream output and sideband in the south window, scan on the west edge
set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set middle [expr {($die_lx + $die_ux) / 2}]

# Bus bits in index order, from one port name pattern
proc ports_of {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend names [list $bit $name]
    }
    lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }
}

# Spreads pins evenly over a stretch of one edge
proc spread {names edge layer from to} {
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        lassign $edge side level
        if {$side eq "x"} {
            place_pin -pin_name $name -layer $layer -location [list $position $level] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $level $position] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

set inner [expr {$::env(PIN_WINDOW) / 2 - 10}]

# North window, clock and reset in its middle
set stream_data [concat [ports_of s_axis_tdata*] [ports_of s_axis_tvalid] [ports_of s_axis_tlast] [ports_of s_axis_tready]]
set half [expr {[llength $stream_data] / 2}]
set north [concat [lrange $stream_data 0 [expr {$half - 1}]] stream_clk stream_rst_n [lrange $stream_data $half end]]
spread $north [list x $die_uy] Metal2 [expr {$middle - $inner}] [expr {$middle + $inner}]

# South window, clock and reset in its middle
set south_data [concat [ports_of m_axis_tdata*] [ports_of m_axis_tvalid] [ports_of m_axis_tlast] \
    [ports_of m_axis_tready] [ports_of sb_halt_req*] [ports_of sb_halted*] [ports_of sb_error]]
set half [expr {[llength $south_data] / 2}]
set south [concat [lrange $south_data 0 [expr {$half - 1}]] core_clk core_rst_n [lrange $south_data $half end]]
spread $south [list x $die_ly] Metal2 [expr {$middle - $inner}] [expr {$middle + $inner}]

# West edge over the middle band, each chain's input beside its output, chain 0 lowest
set west {}
foreach scan_in [ports_of scan_in*] scan_out [ports_of scan_out*] {
    lappend west $scan_in $scan_out
}
set west [concat [lrange $west 0 27] scan_en scan_mode [lrange $west 28 end]]
set tallest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tallest [expr {max($tallest, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
    }
}
set band_low [expr {$die_ly + $tallest + 20}]
set band_high [expr {$die_uy - $tallest - 20}]
spread $west [list y $die_lx] Metal3 $band_low $band_high
