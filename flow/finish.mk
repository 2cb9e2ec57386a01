# Violet-FDE finishing settings

# Sizing ECO after the density fill step
# A root stage of the clk tree (an sg13g2_buf_16 beside the next) adds about this much to the mean insertion
# delay at the slow corner.
export POST_DENSITY_FILL_TCL = $(FDE_ROOT)/flow/eco.tcl
export FDE_CLOCK_STAGE = 0.08

# Hold margin of the ECO's repair at the fast corner
# The ECO times sign-off's own parasitics, so the margin covers only the small changes of its own routing.
export FDE_HOLD_MARGIN = 0.05

# Fill cells for the ECO's own fill, which the final stage's variable list leaves out
export FDE_FILL_CELLS = $(FILL_CELLS)
