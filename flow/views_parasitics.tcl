# Nominal parasitics of the routed layout, extracted as sign-off extracts them
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# The cut resistances are the technology LEF's. The flow's database carries the platform's estimates for
# repair, a tenth of the kit's on Via1 to Via4, so its own SPEF is not used for the views.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "cut [$layer getName] [$layer getResistance] ohm"
    }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
