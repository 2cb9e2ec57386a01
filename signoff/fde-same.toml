# Release 2.0's layout against release 1.1's RTL
# Only the rtl check is run on this configuration (make same-function). It proves 2.0's final netlist register by
# register against 1.1's RTL, with the clock gates proved as enables, so that 2.0's finer gating is shown to keep
# 1.1's function. 1.1's RTL is rtl/ at commit dc0e5e3, copied to build/rtl-1.1 by the make target.

include = [
    "signoff/fde.limits.toml",
    "signoff/fde_block.toml",
]
name = "fde-same"
design = "build/rtl-1.1/design.json"
patience = 4

# The layout's folder and database, by -D while the layout is built
[vars]
layout = "build/flow/results/ihp-sg13g2/fde/base"
stage = "6_final"

[files]
synth = "$layout/1_2_yosys.v"
odb = "$layout/$stage.odb"
