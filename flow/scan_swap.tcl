# Scan flops in place of the plain ones, every scan enable on scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_map $::env(SCAN_FLOP_MAP)
set scan_en [[$block findBTerm scan_en] getNet]

# A master with more pins can't be swapped in place, so each flop is made anew under its own name
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_map [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_en
}

# Exceptions on the old flops went with them
read_sdc $::env(DESIGN_SDC)

puts "Scan: [llength $flops] flops swapped"
