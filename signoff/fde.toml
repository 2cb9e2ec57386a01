# Violet-FDE sign-off configuration of release 1.0
# The committed views are release 1.1's, so this layout's views are checked only at its own commit.

include = [
    "signoff/fde.limits.toml",
    "signoff/fde_block.toml",
    "signoff/faults_bench.toml",
    "signoff/faults_layout.toml",
]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fde/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fde/base/6_final.gds"
