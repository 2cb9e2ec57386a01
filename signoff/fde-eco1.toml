# Violet-FDE sign-off configuration of ECO 1 (release 1.1)

include = [
    "signoff/fde.limits.toml",
    "signoff/fde_block.toml",
    "signoff/views.toml",
    "signoff/faults_bench.toml",
    "signoff/faults_layout.toml",
    "signoff/faults_eco1.toml",
]
design = "build/eco1/design.json"
patience = 4

# The patched RTL's netlist and the layout after the ECO stage
[files]
synth = "build/flow/results/ihp-sg13g2/fde/eco1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fde/eco1/6_final.gds"

# What the ECO keeps from release 1.0
# The except list is printed by eco/eco1/frozen_except.py from the record of the stage (eco1_record.txt).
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
    "_28668_",
    "_28670_",
    "_28671_",
    "_28672_",
    "_28673_",
    "_28674_",
    "_28687_",
    "_28688_",
    "_28689_",
    "_28690_",
    "_28691_",
    "_28692_",
    "_28693_",
    "_28694_",
    "_29905_",
    "_29906_",
    "_29907_",
    "_29908_",
    "_29932_",
    "_29933_",
    "u_gradient/_09186_",
    "u_gradient/_09187_",
    "u_gradient/_09188_",
    "u_gradient/_09193_",
    "u_gradient/_09195_",
    "u_gradient/_09196_",
    "u_gradient/_09198_",
    "u_gradient/_09199_",
    "u_gradient/_09200_",
    "u_gradient/_09201_",
    "u_gradient/_09203_",
    "u_gradient/_09204_",
    "u_gradient/_09207_",
    "u_gradient/_09208_",
    "u_gradient/_09209_",
    "u_gradient/_09211_",
    "u_gradient/_09212_",
    "u_gradient/_09214_",
    "u_gradient/_09215_",
    "u_gradient/_09216_",
    "u_gradient/_09217_",
    "u_gradient/_09254_",
    "u_gradient/_09256_",
    "u_gradient/_09257_",
    "u_gradient/_09258_",
    "u_gradient/_09259_",
    "u_gradient/_09260_",
    "u_gradient/_09261_",
    "u_gradient/_09262_",
    "u_gradient/_09263_",
    "u_gradient/_09264_",
    "u_gradient/_09265_",
    "u_gradient/_09266_",
    "u_gradient/_09267_",
    "u_gradient/_09268_",
    "u_gradient/_09269_",
    "u_gradient/_09271_",
    "u_gradient/_09272_",
    "u_gradient/_09273_",
    "u_gradient/_09274_",
    "u_gradient/_09275_",
    "u_gradient/_09276_",
    "u_gradient/_09277_",
    "u_gradient/_09440_",
    "u_gradient/_09446_",
    "u_gradient/_09462_",
    "u_gradient/_09463_",
    "u_gradient/_09509_",
    "u_gradient/_09510_",
    "u_gradient/_09511_",
    "u_gradient/_09512_",
    "u_gradient/_09513_",
    "u_gradient/_09514_",
    "u_gradient/_09515_",
    "u_gradient/_09516_",
    "u_gradient/_09517_",
    "u_gradient/_09778_",
    "u_gradient/_09779_",
    "u_gradient/_09780_",
    "u_gradient/_09781_",
    "u_gradient/_09782_",
    "u_gradient/_09783_",
    "u_gradient/_09784_",
    "u_gradient/_09785_",
    "u_gradient/_10571_",
    "u_gradient/_10572_",
    "u_gradient/_10574_",
    "u_gradient/_10575_",
    "u_gradient/_11046_",
    "u_gradient/_11047_",
    "u_gradient/_11215_",
    "u_gradient/_11216_",
    "u_gradient/_11217_",
    "u_gradient/_11388_",
    "u_gradient/_11389_",
    "u_gradient/_11390_",
    "u_gradient/_11391_",
    "u_gradient/_11392_",
    "u_gradient/_11393_",
    "u_gradient/_11395_",
    "u_regs/_1340_",
    "u_regs/_1341_",
    "u_regs/_1360_",
    "u_regs/_1378_",
    "u_regs/_1379_",
    "u_regs/_1768_",
    "u_regs/_1769_",
    "u_regs/_1770_",
    "u_regs/_1771_",
    "u_regs/place18124",
    "u_scaler/_7220_",
    "u_scaler/_7223_",
    "u_scaler/_7226_",
    "u_scaler/_7228_",
    "u_scaler/_7229_",
    "u_scaler/_7231_",
    "u_scaler/_7232_",
    "u_scaler/_7233_",
    "u_scaler/_7234_",
    "u_scaler/_7235_",
    "u_scaler/_7236_",
    "u_scaler/_7238_",
    "u_scaler/_7239_",
    "u_scaler/_7240_",
    "u_scaler/_7242_",
    "u_scaler/_7243_",
    "u_scaler/_7244_",
    "u_scaler/_7245_",
    "u_scaler/_7250_",
    "u_scaler/_7251_",
    "u_scaler/_7252_",
    "u_scaler/_7254_",
    "u_scaler/_7255_",
    "u_scaler/_7256_",
    "u_scaler/_7257_",
    "u_scaler/_7258_",
    "u_scaler/_7262_",
    "u_scaler/_7263_",
    "u_scaler/_7264_",
    "u_scaler/_7265_",
    "u_scaler/_7266_",
    "u_scaler/_7267_",
    "u_scaler/_7268_",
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
    "u_scaler/_7454_",
    "u_scaler/_7455_",
    "u_scaler/_7456_",
    "u_scaler/_7457_",
    "u_scaler/_7458_",
    "u_scaler/_7459_",
    "u_scaler/_7460_",
    "u_scaler/_7462_",
    "u_scaler/_7463_",
    "u_scaler/_7557_",
    "u_scaler/_7558_",
    "u_scaler/_7560_",
    "u_scaler/_9119_",
    "u_scaler/_9120_",
    "u_scaler/_9121_",
    "u_scaler/_9318_",
    "u_scaler/_9319_",
    "u_scaler/_9320_",
    "u_scaler/_9321_",
    "u_scaler/_9322_",
    "u_scaler/place17894",
    "u_scaler/place18082",
]
reason = "the cells listed are gates of 1.0 in the fan-in cones of the registers, clock gate enables and unit outputs that the patch changes (the phase registers, the queue counts, credits, read pointers and outputs of the scaler and the gradient, the scaler's stream error, the gradient's tap and slot registers, the cascade state, unit tags and cycle count, and the register block's busy, abort, done, fault and weight request flags), which drive nothing after the patch"

# Size of the patch, bounded at the plan's figures (doc/eco1.rst)
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_removed"
max = 187

[[goal]]
figure = "nets_rerouted"
max = 1340
