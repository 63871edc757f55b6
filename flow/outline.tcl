# Die and core from the netlist: (cell area with scan flops + memory area) / utilization, at 4:1
source [file join [file dirname [info script]] memories.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_map $::env(SCAN_FLOP_MAP)

set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_map [$master getName]]} {
        set master [$db findMaster [dict get $scan_map [$master getName]]]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set core_area [expr {($cell_area + $memory_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
set height [expr {ceil(sqrt($core_area / $::env(OUTLINE_ASPECT)) / $row_height) * $row_height}]
set width [expr {ceil($::env(OUTLINE_ASPECT) * $height / $site_width) * $site_width}]

# Where the memory rows need a longer core than the utilization gives, they set the outline
set least [memory_rows::least_width [memory_rows::find $block] $::env(PIN_WINDOW) $::env(MACRO_CHANNEL)]
if {$width < $least} {
    puts [format "Outline: %.2f um of core at %s%% utilization, but the memory rows need %.2f um" \
        $width $::env(OUTLINE_UTILIZATION) $least]
    # Every memory snaps to the site grid, which can take up to a site from each channel
    set width [expr {ceil(($least + 12 * $site_width) / $site_width) * $site_width}]
    set height [expr {ceil($width / $::env(OUTLINE_ASPECT) / $row_height) * $row_height}]
}

puts [format "Outline: cells with scan %.0f um2, memories %.0f um2 give a core of %.2f x %.2f um" \
    $cell_area $memory_area $width $height]

# A held outline keeps the released abstract, whatever the netlist's area
if {[info exists ::env(OUTLINE_CORE_SIZE)]} {
    lassign $::env(OUTLINE_CORE_SIZE) width height
    puts [format "Outline: held at a core of %.2f x %.2f um" $width $height]
    if {$width < $least} {
        error [format "held core of %.2f um is shorter than the memory rows need (%.2f um)" $width $least]
    }
}

set margin_x [expr {ceil($::env(OUTLINE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(OUTLINE_MARGIN) / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]

puts [format "Outline: core %.2f x %.2f um, %.2f%% utilization" \
    $width $height [expr {100 * ($cell_area + $memory_area) / ($width * $height)}]]
