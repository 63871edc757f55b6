# Final netlist in which the register behind core 0's X memory port B enable takes the core reset at
# its asynchronous clear, as every such register did before the clocked reset
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
foreach lib $::env(CASE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)
set block [ord::get_db_block]

set registers {}
foreach inst [all_registers] {
    dict set registers [get_full_name $inst] 1
}

# Back from the enable through buffers, inverters and logic to the first register
set memory ""
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq {g_core[0].u_core.u_xmem.u_macro}} {
        set memory $inst
    }
}
if {$memory eq ""} {
    puts "Case: core 0's X memory is not in this netlist"
    exit 1
}
set net [[$memory findITerm B_MEN] getNet]
set register ""
set seen {}
set queue [list $net]
while {$register eq "" && [llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $registers [string map {\\ ""} [$inst getName]]]} {
            set register $inst
            break
        }
        foreach input [$inst getITerms] {
            set source [$input getNet]
            if {[$input isInputSignal] && $source ne "NULL" && ![dict exists $seen [$source getName]]} {
                dict set seen [$source getName] 1
                lappend queue $source
            }
        }
    }
}
if {$register eq ""} {
    puts "Case: no register behind B_MEN"
    exit 1
}
set clear [$register findITerm RESET_B]
if {$clear eq "NULL"} {
    puts "Case: [$register getName] ([[$register getMaster] getName]) has no RESET_B"
    exit 1
}

# The reset net of another register of core 0 that has an asynchronous clear
set reset ""
foreach inst [$block getInsts] {
    if {![string match {g_core\[0\].u_core.u_loader.*} [string map {\\ ""} [$inst getName]]]} continue
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set candidate [$pin getNet]
    set tied 0
    foreach driver [$candidate getITerms] {
        if {[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        set reset $candidate
        break
    }
}
if {$reset eq ""} {
    puts "Case: no reset net in core 0's loader"
    exit 1
}
puts "Case: [$register getName] RESET_B moved to net [$reset getName]"
$clear disconnect
$clear connect $reset

write_verilog $::env(CASE_OUT)
