# Synthesis of an ECO's layout patch with gatesyn: one flat module of the cells that the main synthesis may use
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
set_design_rules -same_polarity

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
synthesize
report_cell_usage > $::env(PATCH_NETLIST).cells
write_netlist $::env(PATCH_NETLIST)
