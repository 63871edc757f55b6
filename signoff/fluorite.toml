include = "signoff/fluorite.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/fluorite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fluorite_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[power]
workload = "test=workload"
