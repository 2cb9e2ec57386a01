# Violet-FDE finishing settings

# Sizing ECO after the density fill step
export POST_DENSITY_FILL_TCL = $(FDE_ROOT)/flow/eco.tcl

# Mean insertion added by each root stage of the clk tree at the slow corner
# Three sg13g2_buf_16 stages beside the port added 0.147 ns on route-3 and five added 0.352 ns on the first layout of
# this flow, because the last stage drives the long wire to the tree faster than the port's driver did.
export FDE_CLOCK_STAGE = 0.065

# Hold margin of the ECO's repair at the fast corner
# The ECO times sign-off's own parasitics, so the margin covers only the small changes of its own routing.
export FDE_HOLD_MARGIN = 0.05

# Slew margin of the ECO at the SRAM inputs, at the slow corner
# The ECO's routing of its own edits moved two SRAM data inputs of layout-2.1-5 0.5 ps over their 0.5952 ns limit.
export FDE_SRAM_SLEW_MARGIN = 0.015

# Output slew above which the ECO buffers a stage of a failing path that has no stronger size, at the slow corner
export FDE_BUFFER_SLEW = 0.8

# Skew target of the ECO's clock leaf move, at the slow corner, under the specification's 0.6 ns
export FDE_SKEW_TARGET = 0.58

# Fill cells for the ECO's own fill, which the final stage's variable list leaves out
export FDE_FILL_CELLS = $(FILL_CELLS)
