# Synthesis of the cluster with gatesyn: flat netlist whose cell names keep their module path
set_thread_count $::env(SYNTH_THREADS)

# Slow corner; the standard cells come first, since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Scan flops come in after the floorplan
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# Registers as written, each storing its own value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy that the floorplan and the cell counts find by name. The stream FIFO stays flat, so that
# the crossing constraints name its registers alike here and in the flat layout.
set_keep_hierarchy {dsp_core packet_router output_merge}

# No clock gates are inferred: with every register kept, gatesyn leaves the enable multiplexers behind
# its gates (7 gates over 33 bits at three cores), so they would only add cells.

set parameters {}
if {$::env(SYNTH_CORES) ne ""} {
    lappend parameters -parameter NUM_CORES=$::env(SYNTH_CORES)
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated gates stay, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_stat.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
