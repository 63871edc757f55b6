# Final netlist with the register behind m_axis_tvalid removed and s_axis_tlast left dangling
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
foreach lib $::env(CASE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)
set block [ord::get_db_block]

# Back from the output through buffers and inverters to the cell that drives it
set net [[$block findBTerm m_axis_tvalid] getNet]
while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        puts "Case: m_axis_tvalid has no driver in this netlist"
        exit 1
    }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
        }
    }
}
puts "Case: removing [$inst getName] ([[$inst getMaster] getName]) behind m_axis_tvalid"
odb::dbInst_destroy $inst

set net [[$block findBTerm s_axis_tlast] getNet]
set loads [$net getITerms]
puts "Case: disconnecting the [llength $loads] loads of s_axis_tlast"
foreach iterm $loads {
    $iterm disconnect
}

write_verilog $::env(CASE_OUT)
