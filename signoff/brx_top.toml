# brx_top: implementation side of the sign-off configuration
include = "signoff/brx_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/brx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_top.shift.sdc"]

# Macros from the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
