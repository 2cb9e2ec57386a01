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
    "_26923_",
    "_26924_",
    "_26926_",
    "_26927_",
    "_28664_",
    "_28665_",
    "_28666_",
    "_28671_",
    "_28672_",
    "_28673_",
    "_28674_",
    "_28688_",
    "_28689_",
    "_28690_",
    "_28691_",
    "_28692_",
    "_28693_",
    "_28694_",
    "_29906_",
    "_29907_",
    "_29908_",
    "_29932_",
    "_29933_",
    "u_gradient/_09440_",
    "u_gradient/_09446_",
    "u_gradient/_09462_",
    "u_gradient/_09463_",
    "u_gradient/_10571_",
    "u_gradient/_10572_",
    "u_gradient/_10574_",
    "u_gradient/_10575_",
    "u_gradient/_11046_",
    "u_gradient/_11047_",
    "u_scaler/_7289_",
    "u_scaler/_7290_",
    "u_scaler/_7298_",
    "u_scaler/_7377_",
    "u_scaler/_7395_",
    "u_scaler/_7396_",
    "u_scaler/_7398_",
    "u_scaler/_7399_",
    "u_scaler/_7405_",
    "u_scaler/_7413_",
    "u_scaler/_7414_",
    "u_scaler/_7417_",
    "u_scaler/_7418_",
    "u_scaler/_7421_",
    "u_scaler/_7452_",
]
reason = "the cells listed are gates of 1.0 in the cones that the patch replaces (the phase registers, the two clock gate enables, the cascade state, unit tags and cycle count, and the gradient slot register), which drive nothing after the patch"

# Size of the patch, bounded at the plan's figures (doc/eco1.rst)
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 48

[[goal]]
figure = "nets_rerouted"
max = 600
