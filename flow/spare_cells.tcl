# Spare cell groups for changes after tape-out, on a regular grid over the standard-cell rows
set block [ord::get_db_block]
set db [ord::get_db]
set spare_masters {}
foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the library"
    }
    lappend spare_masters $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]

# Middle band between the memory rows
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}

# Rows that run the core's whole length between the memory rows, by height; the outer ones face
# the memories' pins
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top
        && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
        dict lappend band_rows [$box yMin] $row
    }
}
set heights [lsort -integer [dict keys $band_rows]]
set lines $::env(SPARE_LINES)
set group_rows 3
set last_start [expr {[llength $heights] - $group_rows}]
set line_starts {}
for {set line 0} {$line < $lines} {incr line} {
    lappend line_starts [lindex $heights [expr {round(double($line) * $last_start / ($lines - 1))}]]
}

# Cells of a group spread over three rows, the widest first into the emptiest row
set row_cells [lrepeat $group_rows {}]
set row_widths [lrepeat $group_rows 0]
set order [lsort -integer -decreasing -index 1 [lmap master $spare_masters {list $master [$master getWidth]}]]
foreach entry [linsert $order 0 [list $tie_master [$tie_master getWidth]]] {
    lassign $entry master width
    set emptiest 0
    for {set index 1} {$index < $group_rows} {incr index} {
        if {[lindex $row_widths $index] < [lindex $row_widths $emptiest]} {
            set emptiest $index
        }
    }
    lset row_cells $emptiest [concat [lindex $row_cells $emptiest] [list $master]]
    lset row_widths $emptiest [expr {[lindex $row_widths $emptiest] + $width}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Boxes of the fixed instances and memories, and of each group once placed
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc spare_box_free {taken x0 y0 x1 y1} {
    foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 0
        }
    }
    return 1
}

# A row of the band that holds the span from x0 to x1 at a height
proc spare_row_at {band_rows height x0 x1} {
    foreach row [dict get $band_rows $height] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return NULL
}

set columns $::env(SPARE_COLUMNS)
set pitch [expr {double([$core dx]) / $columns}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set groups 0
set cells 0
for {set line 0} {$line < $lines} {incr line} {
    set start [lsearch -exact $heights [lindex $line_starts $line]]
    for {set column 0} {$column < $columns} {incr column} {
        set centre [expr {[$core xMin] + ($column + 0.5) * $pitch}]
        set x0 [expr {[$core xMin] + int(($centre - $group_width / 2 - [$core xMin]) / $site_width) * $site_width}]

        # Step east a site at a time past anything fixed
        set rows {}
        for {set step 0} {$step < 400} {incr step} {
            set x1 [expr {$x0 + $group_width}]
            set rows [lmap index {0 1 2} {spare_row_at $band_rows [lindex $heights [expr {$start + $index}]] $x0 $x1}]
            if {"NULL" ni $rows} {
                set y0 [[[lindex $rows 0] getBBox] yMin]
                set y1 [[[lindex $rows end] getBBox] yMax]
                if {[spare_box_free $taken $x0 $y0 $x1 $y1]} break
            }
            set x0 [expr {$x0 + $site_width}]
            set rows {}
        }
        if {$rows eq {}} {
            error [format "no room for spare group %d %d near x %.1f um" $line $column [expr {$centre / 1000.0}]]
        }

        # Tie cell first, then the spares, all fixed and held through repair
        set prefix [format "spare_%d_%02d" $line $column]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        set number 0
        foreach row $rows masters $row_cells {
            set x $x0
            foreach master $masters {
                if {$master eq $tie_master} {
                    set name ${prefix}_tie
                } else {
                    set name [format "%s_%02d_%s" $prefix $number [regsub {^sg13g2_} [$master getName] {}]]
                    incr number
                }
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {$master eq $tie_master || [$mterm getIoType] eq "INPUT"} {
                        [$inst findITerm [$mterm getName]] connect $tie_net
                    }
                }

                # A held flop stops the clock tree builder, so flops are only fixed in place
                if {![$master isSequential]} {
                    $inst setDoNotTouch 1
                }
                incr cells
                set x [expr {$x + [$master getWidth]}]
            }
        }
        $tie_net setDoNotTouch 1
        lappend taken [list $x0 $y0 $x1 $y1]
        incr groups
    }
}
global_connect
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts [format "Spare cells: %d groups of %d cells and a tie cell, %d cells in all, %.2f x %.2f um a group" \
    $groups [llength $spare_masters] $cells [expr {$group_width / 1000.0}] \
    [expr {$group_rows * $row_height / 1000.0}]]
