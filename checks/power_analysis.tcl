# Power of one testbench window on the routed layout, at the corner of the libraries given
set report_dir $::env(POWER_OUT)

# The extraction that the parasitics come from, which the judge names in every report: the views' SPEF
# of this corner, whose capacitance unit carries the corner's scale, or the flow's own, whose unit is 1 pF
set spef $::env(POWER_SPEF)
set extraction $::env(POWER_EXTRACTION)
switch -- [lindex $extraction 0] {
    views {
        lassign $extraction - spef_corner scale
        if {$spef_corner ne $::env(POWER_CORNER)} {
            puts "FAIL parasitics: the $::env(POWER_CORNER) corner was given the $spef_corner corner's parasitics, $spef"
            exit 1
        }
    }
    flow {
        set scale 1
    }
    default {
        puts "FAIL parasitics: no extraction known for $spef, so the reports could not name it"
        exit 1
    }
}
if {![file readable $spef]} {
    puts "FAIL parasitics: missing file $spef"
    exit 1
}
set header [open $spef]
set unit ""
for {set count 0} {$count < 40 && [gets $header line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit]} break
}
close $header
if {![string is double -strict $unit] || abs($unit - $scale) > 1e-6} {
    puts "FAIL parasitics: $spef has a capacitance unit of '$unit' pF, where its extraction gives $scale"
    exit 1
}
set record [open $report_dir/extraction.txt w]
puts $record "$spef\t$extraction"
close $record

# Cells, memories and the routed layout
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)

# Voltage and temperature of every library read, which name the corner in the reports
set libraries [open $report_dir/libraries.txt w]
set iterator [sta::liberty_library_iterator]
while {[$iterator has_next]} {
    set library [$iterator next]
    set conditions [$library default_operating_conditions]
    if {$conditions eq "NULL"} {
        puts "FAIL libraries: [$library name] has no operating conditions"
        exit 1
    }
    puts $libraries [format "%s %.3f %.1f" [$library name] [$conditions voltage] [$conditions temperature]]
}
$iterator finish
close $libraries

# Functional constraints, with the clocks through the built tree
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics on every net with a load. Port B of the data memories is never read, so its
# outputs drive nets of one pin, which have no wires and are listed as unannotated.
read_spef $::env(POWER_SPEF)
report_parasitic_annotation -report_unannotated > $report_dir/parasitics.rpt
set report [open $report_dir/parasitics.rpt]
set lines [split [read $report] "\n"]
close $report
set sections 0
set missing 0
foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name]} {
        incr sections
        continue
    }
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$sections == 0 || $pin eq ""} {
        puts "FAIL parasitics: unexpected line $name"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1 || [get_ports -quiet -of_objects $net] ne "")} {
        incr missing
    }
}
if {$sections != 2 || $missing > 0} {
    puts "FAIL parasitics: $missing nets with loads have none"
    exit 1
}
puts "parasitics: every net with a load annotated"

# Activity of the window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $report_dir/annotation.rpt

report_power -digits 6 > $report_dir/power.rpt

# Each instance with its power group, as report_power sorts them, its power in watts and the clocks
# on its clock pins. Instances that the layout added at the top (buffers, the clock tree) and every
# clock cell also list the instances they drive, so that a cell can be counted with the hierarchy it
# serves and the clock network traced from its root through the gates.
set scene [sta::cmd_scene]
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
set table [open $report_dir/instances.tsv w]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match sg13g2_fill_* $cell]} {
        continue
    }
    set name [get_full_name $inst]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set group combinational
    if {[get_property $inst is_macro] || [get_property [$inst liberty_cell] is_memory]} {
        set group macro
    } elseif {[lsearch [lmap pin $outputs { sta::is_clock $pin }] 1] >= 0} {
        set group clock
    } elseif {[dict exists $registers $name]} {
        set group sequential
    }
    set clocks {}
    if {$group ne "combinational"} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[sta::is_clock $pin]} {
                foreach clock [get_property $pin clocks] {
                    lappend clocks [get_name $clock]
                }
            }
        }
    }
    set loads {}
    if {[string first . $name] < 0 || $group eq "clock"} {
        foreach net [get_nets -quiet -of_objects $outputs] {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend loads [get_full_name [get_cells -of_objects $pin]]
            }
        }
    }
    puts $table [join [list $name $cell $group {*}[sta::instance_power $inst $scene] \
        [join [lsort -unique $loads] " "] [join [lsort -unique $clocks] " "]] "\t"]
}
close $table
