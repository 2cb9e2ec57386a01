# Parasitics of the flow, matched to sign-off

# Estimates before routing
# Per-layer and wire values fitted to sign-off's extraction, with its capacitance scale at each corner.
export LAYER_PARASITICS_FILE = $(FDE_ROOT)/flow/setrc.tcl

# Extraction of the routed layout
# The kit's own rules, as sign-off reads them. The final report then times each mode at every corner on
# sign-off's scaled copies.
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export POST_FINAL_REPORT_TCL = $(FDE_ROOT)/flow/final_timing.tcl
