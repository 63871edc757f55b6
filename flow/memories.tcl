# Memory rows along the long edges, shared by the outline and the macro placement
namespace eval memory_rows {
    # Each row lists the memories packed from the west edge, west of the pin window, east of it and
    # from the east edge, each group from its anchor outwards. With three cores every memory lies
    # over its own core's column. Four cores fit only with one program and two data memories in each
    # half row, so X1 and X2 lie half a column outside their cores.
    variable arrangements {
        2 {north {{P0 Y0} {} {} {P1 Y1}}
           south {{X0} {} {} {X1}}}
        3 {north {{P0} {P1} {Y1} {P2}}
           south {{X0 Y0} {X1} {} {Y2 X2}}}
        4 {north {{P0 X1} {Y1} {Y2} {P3 X2}}
           south {{X0 Y0} {P1} {P2} {X3 Y3}}}
    }
}

# The cores' memories by name: P0 is core 0's program memory, X1 and Y1 core 1's data memories
proc memory_rows::find {block} {
    set memories {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp {g_core\\?\[(\d+)\\?\]\.u_core\.u_(p|x|y)mem\.u_macro$} [$inst getName] -> index kind]} {
            error "memory [$inst getName] is not a core's program or data memory"
        }
        dict set memories [string toupper $kind]$index $inst
    }
    return $memories
}

proc memory_rows::arrangement {cores side} {
    variable arrangements
    if {![dict exists $arrangements $cores]} {
        error "no memory arrangement for $cores cores"
    }
    dict get $arrangements $cores $side
}

proc memory_rows::width {inst} {
    ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc memory_rows::height {inst} {
    ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# Length of a packed group, channels included
proc memory_rows::length {memories names channel} {
    set length 0.0
    foreach name $names {
        set length [expr {$length + [width [dict get $memories $name]] + $channel}]
    }
    expr {$length > 0 ? $length - $channel : 0.0}
}

# Narrowest core that holds both rows with the window in the middle
proc memory_rows::least_width {memories window channel} {
    set cores [expr {[dict size $memories] / 3}]
    set half 0.0
    foreach side {north south} {
        lassign [arrangement $cores $side] west window_west window_east east
        foreach {outer inner} [list $west $window_west $east $window_east] {
            set outer_length [length $memories $outer $channel]
            set inner_length [length $memories $inner $channel]
            set both [expr {$outer_length > 0 && $inner_length > 0 ? $channel : 0.0}]
            set half [expr {max($half, $outer_length + $both + $inner_length)}]
        }
    }
    expr {2 * $half + $window}
}
