# Memory clock pins off the tree before it is built; cts_timing.tcl hangs them back early
set block [ord::get_db_block]

# A program memory sits alone behind its own gate, so the gate's clock pin is what moves, and the
# memory keeps its gate. A data memory port is taken off its net directly.
set ::memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        set mover $pin
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "NULL" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1"
            && [llength [$net getITerms]] == 2} {
            set mover [$driver findITerm CLK]
            set net [$mover getNet]
        }
        lappend ::memory_clocks [list [$inst getName] $name [[$mover getInst] getName] \
            [[$mover getMTerm] getName] [$net getName]]
        $mover disconnect
    }
}
puts "Memory clocks: [llength $::memory_clocks] pins taken off the tree"
