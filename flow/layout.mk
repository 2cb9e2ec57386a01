# Violet-FDE clock tree, routing and finishing settings

# Clock tree
# Leaves take at most 8 loads, as Liberty's fanout limit binds the clock too. Repeaters stand 250 um apart,
# which took 0.5 ns off the deepest branch against 100 um.
# The builder picks sg13g2_buf_16 at every level. Leaves of sg13g2_buf_8 without balancing loads took 6.9 mW off
# release 1.1's tree in the estimate after the tree, but routed with a skew of 0.85 ns against the limit of 0.6,
# because the ungated branch then arrived 0.5 ns after the column store's. The gates of 2.0 leave most leaves idle, so
# the stock choice stays.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05

# Timing repair
# Buffering, cloning, load splitting and pin swaps reconnect pins of the loop nets that the tree step holds, which
# stops the resizer (ODB-0372, at global route of the first 2.0 runs), so setup repair only sizes and removes
# buffers. Hold repair still buffers.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup
export SKIP_PIN_SWAP = 1
export POST_CTS_TCL = $(FDE_ROOT)/flow/cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FDE_ROOT)/flow/route.tcl

# Finishing
# Decap cells break Metal1 spacing in the kit's deck, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
