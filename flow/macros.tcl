# Memories in two rows flush with the long edges, pin edges facing the middle band
source [file join [file dirname [info script]] memories.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set middle [expr {($core_lx + $core_ux) / 2}]
set window $::env(PIN_WINDOW)
set channel $::env(MACRO_CHANNEL)
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set memories [memory_rows::find $block]
set cores [expr {[dict size $memories] / 3}]

# Positions from the memories' lengths, the window and the channels, on the site grid
set placed {}
foreach side {north south} {
    lassign [memory_rows::arrangement $cores $side] west window_west window_east east

    set x $core_lx
    foreach name $west {
        dict set placed $name [list $side $x]
        set x [expr {$x + [memory_rows::width [dict get $memories $name]] + $channel}]
    }

    set x [expr {$middle - $window / 2}]
    foreach name $window_west {
        set x [expr {floor(($x - [memory_rows::width [dict get $memories $name]]) / $site_width) * $site_width}]
        dict set placed $name [list $side $x]
        set x [expr {$x - $channel}]
    }

    set x [expr {ceil(($middle + $window / 2) / $site_width) * $site_width}]
    foreach name $window_east {
        dict set placed $name [list $side $x]
        set x [expr {ceil(($x + [memory_rows::width [dict get $memories $name]] + $channel) / $site_width) * $site_width}]
    }

    set x $core_ux
    foreach name $east {
        set x [expr {floor(($x - [memory_rows::width [dict get $memories $name]]) / $site_width) * $site_width}]
        dict set placed $name [list $side $x]
        set x [expr {$x - $channel}]
    }
}

# North row in R0 and south row in MX, so that the pins along each macro's lower edge face the middle
dict for {name spot} $placed {
    lassign $spot side x
    set inst [dict get $memories $name]
    if {$side eq "north"} {
        set y [expr {$core_uy - [memory_rows::height $inst]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# Each row inside the core and clear of the window, with channels between neighbours
foreach side {north south} {
    set spans {}
    dict for {name spot} $placed {
        if {[lindex $spot 0] ne $side} continue
        set inst [dict get $memories $name]
        set x [lindex $spot 1]
        lappend spans [list $x [expr {$x + [memory_rows::width $inst]}] $name [memory_rows::height $inst]]
    }
    set spans [lsort -real -index 0 $spans]
    if {[lindex $spans 0 0] < $core_lx || [lindex $spans end 1] > $core_ux} {
        error "the $side memory row does not fit the core"
    }
    foreach span $spans {
        if {[lindex $span 1] > $middle - $window / 2 && [lindex $span 0] < $middle + $window / 2} {
            error "[lindex $span 2] lies in the $side pin window"
        }
    }
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
        set gap [expr {[lindex $right 0] - [lindex $left 1]}]
        if {$gap < $channel - 0.001} {
            error "[lindex $left 2] and [lindex $right 2] are [format %.2f $gap] um apart"
        }
    }

    # Soft blockages keep logic out of channels and narrow gaps, where the routes to the middle band
    # would jam. Wider gaps, and the window, stay open to placement.
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
        set x0 [lindex $left 1]
        set x1 [lindex $right 0]
        if {$x1 - $x0 >= $::env(MACRO_NOTCH) || ($x0 < $middle && $x1 > $middle)} continue
        set height [expr {max([lindex $left 3], [lindex $right 3])}]
        set y0 [expr {$side eq "north" ? $core_uy - $height : $core_ly}]
        set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$y0 + $height}]]]
        $blockage setSoft
    }
}
