include = "signoff/ilion_sed.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/ilion_sed.odb"
gds = "build/flow/final/ilion_sed.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ilion_sed_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ilion_sed_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
