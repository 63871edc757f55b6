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

# Spare cells that a change used, as the ECO stage lists them; none when CHECK_SPARES_USED is unset or
# empty
set listed {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set list_file $::env(CHECK_SPARES_USED)
    if {![file readable $list_file]} {
        puts "FAIL missing file $list_file"
        exit 1
    }
    set listing [open $list_file]
    set list_lines [split [string trimright [read $listing] "\n"] "\n"]
    close $listing
    if {![string match "#*" [lindex $list_lines 0]]} {
        puts "FAIL $list_file does not begin with its header line"
        exit 1
    }
    foreach line $list_lines {
        if {[string match "#*" $line]} continue
        if {![regexp {^(spare_\S+)\t(sg13g2_\w+)\t(.+)$} $line -> name master role] || [dict exists $listed $name]} {
            puts "FAIL unparsed or repeated line in $list_file: $line"
            exit 1
        }
        dict set listed $name $master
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

# Unused spare flops have their clock tied low until a change uses them, so they are the only
# unclocked registers allowed, each on its group's tie cell. A listed spare flop is a register like
# any other.
set block [ord::get_db_block]
proc on_tie_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}
set spares 0
set kept {}
foreach line $lines {
    set pin [string trim $line]
    if {[regexp {^(spare_\d+_\d+_\d+_\S+)/CLK$} $pin -> name] && ![dict exists $listed $name]} {
        if {[on_tie_cell [[[$block findInst $name] findITerm CLK] getNet]]} {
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

# A used spare flop takes its clock from a leaf of the tree that reaches the clock port through
# buffers and inverters alone, with no clock gate on the way, and must be listed
proc free_leaf_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
set spare_failures {}
set used_flops 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    if {![string match spare_* $name] || $clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    set tied [expr {$net ne "NULL" && [on_tie_cell $net]}]
    if {![dict exists $listed $name]} {
        if {!$tied} {
            lappend spare_failures "$name has its clock off its tie cell but is not listed as used"
        }
        continue
    }
    if {$tied} {
        lappend spare_failures "$name is listed as used but has its clock on its tie cell"
        continue
    }
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
    set port [expr {$net eq "NULL" ? "" : [free_leaf_port $net]}]
    if {[llength $clocks] != 1 || $port eq "" || $clocks ne $port} {
        lappend spare_failures "$name is clocked by [expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}],\
            [expr {$port eq "" ? "not from a free clock leaf" : "from a free leaf of $port"}]"
        continue
    }
    incr used_flops
}
dict for {name master} $listed {
    if {[$block findInst $name] eq "NULL"} {
        lappend spare_failures "$name is listed as used but is not in the layout"
    }
}
if {[llength $spare_failures]} {
    puts "FAIL [file tail $::env(CHECK_SDC)]: [llength $spare_failures] spare cells break the rules of used and unused spares"
    puts [join [lrange $spare_failures 0 20] "\n"]
    exit 1
}
if {[dict size $listed]} {
    puts "ok   [file tail $::env(CHECK_SDC)]: $used_flops used spare flops, each clocked once from a free clock leaf"
}
set lines $kept
if {[llength $lines]} {
    puts "FAIL [file tail $::env(CHECK_SDC)]: check_setup reports [llength $lines] lines"
    puts [join [lrange $lines 0 20] "\n"]
    exit 1
}
puts "ok   [file tail $::env(CHECK_SDC)]: every register clocked once, every endpoint constrained, no loop"
