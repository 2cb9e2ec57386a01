# Violet-FDE sign-off configuration

include = "signoff/fde.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fde/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fde/base/6_final.gds"

# SRAM macros from the kit
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
