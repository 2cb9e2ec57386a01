# Violet-FDE sign-off configuration of ECO 1 (release 1.1)

include = [
    "signoff/fde.limits.toml",
    "signoff/fde_block.toml",
    "signoff/views.toml",
    "signoff/faults_bench.toml",
    "signoff/faults_layout.toml",
]
design = "build/eco1/design.json"
patience = 4

# The patched RTL's netlist and the layout after the ECO stage
[files]
synth = "build/flow/results/ihp-sg13g2/fde/eco1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fde/eco1/6_final.gds"

# What the ECO keeps from release 1.0
[frozen]
start = "build/flow/results/ihp-sg13g2/fde/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "u_gradient/_09440_",
    "u_gradient/_09446_",
    "u_gradient/_09462_",
    "u_gradient/_09463_",
    "u_scaler/_7289_",
    "u_scaler/_7290_",
    "u_scaler/_7298_",
    "u_scaler/_7396_",
    "u_scaler/_7398_",
    "u_scaler/_7399_",
    "u_scaler/_7405_",
    "u_scaler/_7413_",
    "u_scaler/_7414_",
    "u_scaler/_7417_",
    "u_scaler/_7421_",
    "u_scaler/_7452_",
]
reason = "the cells listed are the 1.0 logic of the changed phase and clock gate enable cones, which the patch replaces"

# Size of the patch, bounded at the plan's figures (doc/eco1.rst)
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 300
