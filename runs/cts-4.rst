Own clock trunk (not kept)
==========================

cts-4 tried the trunk of the plan on the place-4 database: placed ``sg13g2_buf_16`` from the ``clk`` port at the
middle of the west edge, up into the free band above weights A and east to the middle of the channel between
weights A and feature B, where the tree's root sits. Below the root, ``clock_tree_synthesis -clk_nets`` built
separate trees for the free registers, the SRAMs and each gated branch, since without the list the builder
buffers the trunk's own nets again. The script is ``flow/clock.tcl`` of commit ``6bdcab3``; the same commit has
the balancing step in ``flow/clock_report.tcl``. Figures are late arrivals at the slow corner from that report.

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - below the root
     - slow insertion (ns)
     - skew (ns)
   * - cts-4a
     - 6 buffers, 250 um apart
     - gates moved to the root, on the root's tree
     - 1.570 to 2.975
     - 1.404
   * - cts-4b
     - 6 buffers, 250 um apart
     - gates moved to the root on two taps, branch entries delayed to the latest midpoint
     - 2.761 to 3.085
     - 0.324
   * - cts-4c
     - 4 buffers, 600 um apart
     - gates in place on a tree of their own, branch entries delayed
     - 2.635 to 2.967
     - 0.332
   * - cts-3 (stock, for comparison)
     - none
     - one balanced tree
     - 2.057 to 2.469
     - 0.413

Without balancing (cts-4a), the SRAMs came 1.4 ns before the column store's registers, as the builder leaves
trees under separate nets apart. Buffers at the branch entries closed the skew to 0.33 ns, but only by delaying
everything to the latest branch. That branch is the column store's gated tree of 1,568 flip-flops, 1.1 to 1.4 ns
deep below its gate. The trunk itself brought the clock to the root in 0.5 ns (4 buffers) to 0.88 ns (6 buffers),
where the stock tree's root buffer sits at 0.61 ns, driven straight from the port. A gate moved to the root
(cts-4b) then drove its subtree's root from afar, which cost more than it saved.

The flow therefore keeps the stock tree (cts-3), which differs from the plan in its shape. The port drives the
root buffer ``clkbuf_0_clk`` at (930, 662) um, below weights A near the middle of the core, over one wire and
no buffer. The SRAM clock pins hang on the builder's macro tree, whose leaves are not at the pins: one buffer at
(504, 987) um drives the scaler line, the gradient lines and weights A, and one at (1677, 1043) um drives both
feature SRAMs. A trunk within the insertion cap would need the column store's two gated branches split into
regional gates, which is an RTL change.
