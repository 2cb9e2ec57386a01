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

# Modes: each reads its case analysis ahead of the shared constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/fde.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/fde.sdc"]

# Budgets of the ports outside their own mode
# The functional ports keep their budgets in shift and the scan ports take the pixel budget in func, so that no
# endpoint is left unconstrained in either mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "box_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]
