# Violet-FDE clock tree, routing and finishing settings

# Clock tree
# Leaves take at most 8 loads, as Liberty's fanout limit binds the clock too. Repeaters stand 250 um apart,
# which took 0.5 ns off the deepest branch against 100 um.
# The builder's own choice was sg13g2_buf_16 at every level, and its 1,131 leaf buffers took 13.1 mW of release
# 1.1's 58.7 mW, so leaves get sg13g2_buf_8. A buf_4 leaf raised the latest insertion by 0.25 ns at placement
# (2.95 ns against the limit of 2.7). Balancing loads took 1.2 mW and are not used. CTS_ARGS replaces the
# cluster and distance variables, so they are repeated here as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 250 \
	-buf_list sg13g2_buf_16 -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export POST_CTS_TCL = $(FDE_ROOT)/flow/cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FDE_ROOT)/flow/route.tcl

# Finishing
# Decap cells break Metal1 spacing in the kit's deck, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
