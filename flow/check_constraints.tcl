# Constraint check of one mode on a layout: every endpoint constrained, every register clocked
foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
    if {![file readable $file]} {
        puts "FAIL missing file $file"
        exit 1
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# The Makefile fails on any warning that reading the constraints gives, such as a name that matches
# nothing, so the warnings are marked off from those of the layout.
set ::clock_tree_built 1
puts "BEGIN CONSTRAINTS"
read_sdc $::env(CHECK_SDC)
puts "END CONSTRAINTS"

set report [sta::redirect_string_begin]
check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set report [sta::redirect_string_end]
set lines [lsearch -all -inline -not -exact [split [string trim $report] "\n"] ""]

# Spare flops have their clock tied low until a change uses them, so they are the only unclocked
# registers allowed, each on its group's tie cell
set block [ord::get_db_block]
set spares 0
set kept {}
foreach line $lines {
    set pin [string trim $line]
    if {[regexp {^(spare_\d+_\d+_\d+_\S+)/CLK$} $pin -> name]} {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tied 1
            }
        }
        if {$tied} {
            incr spares
            continue
        }
    }
    lappend kept $line
}
if {$spares} {
    set kept [lsearch -all -inline -not -exact $kept "Warning: There are $spares unclocked register/latch pins."]
    puts "ok   [file tail $::env(CHECK_SDC)]: $spares spare flops unclocked, each with its clock on its group's tie cell"
}
set lines $kept
if {[llength $lines]} {
    puts "FAIL [file tail $::env(CHECK_SDC)]: check_setup reports [llength $lines] lines"
    puts [join [lrange $lines 0 20] "\n"]
    exit 1
}
puts "ok   [file tail $::env(CHECK_SDC)]: every register clocked once, every endpoint constrained, no loop"
