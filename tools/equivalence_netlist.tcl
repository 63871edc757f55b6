# Netlist copy for the equivalence check (tclsh equivalence_netlist.tcl SOURCE COPY TOP PORTS [mutate])
lassign $argv source copy top ports mutate

set file [open $source]
set text [read $file]
close $file

# Module header
set header_pattern "module\\s+\\\\?[string map {. \\.} $top]\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header_pattern $text whole list_range]} {
    error "no module $top in $source"
}
set names [lmap name [split [string range $text {*}$list_range] ","] { string trim $name }]
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        error "$top in $source has no port $port"
    }
    set names [lreplace $names $index $index]
}
set header "module $top ([join $names {, }]);"
set text [string replace $text {*}$whole $header]

# Statements, each up to its semicolon
set statements [split $text ";"]

# Outputs that the reference leaves out become wires
foreach port $ports {
    set index [lsearch -regexp $statements "^\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?[string map {. \\.} $port]\\s*$"]
    if {$index < 0} {
        error "no output declaration of $port in $source"
    }
    set statement [lindex $statements $index]
    regsub {output} $statement wire statement
    lset statements $index $statement
}

proc pins {statement} {
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $statement] {
        dict set pins $pin $net
    }
    return $pins
}

# For the bad case, one AND2 in front of a register becomes an OR2 with the same pins
if {$mutate eq "mutate"} {
    # Data pins of the flip-flops
    set data_nets {}
    foreach statement $statements {
        if {[regexp {^\s*sg13g2_s?df\w+\s+(\S+)} $statement match register]} {
            set pins [pins $statement]
            if {[dict exists $pins D]} {
                dict set data_nets [dict get $pins D] $register
            }
        }
    }

    # The first AND2 that drives one of them from two different nets
    set target -1
    for {set index 0} {$index < [llength $statements]} {incr index} {
        set statement [lindex $statements $index]
        if {![regexp {^\s*sg13g2_and2_\d+\s} $statement]} continue
        set pins [pins $statement]
        if {![dict exists $data_nets [dict get $pins X]]} continue
        set a [dict get $pins A]
        set b [dict get $pins B]
        if {$a eq $b || [regexp {'b} "$a $b"]} continue
        set target $index
        break
    }
    if {$target < 0} {
        error "no AND2 drives a register's data pin in $source"
    }
    set statement [lindex $statements $target]
    regsub {sg13g2_and2_(\d+)} $statement {sg13g2_or2_\1} statement
    lset statements $target $statement
    regexp {^\s*(\S+)\s+(\S+)} $statement match cell instance
    puts "$instance is now $cell, in front of [dict get $data_nets [dict get [pins $statement] X]]"
}

set file [open $copy w]
puts -nonewline $file [join $statements ";"]
close $file
