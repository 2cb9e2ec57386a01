First synthesis at 14 and 7 lanes
=================================

Both runs synthesize the RTL of commit ``ef5c081`` with the flow's settings (ABC area script, hierarchical
synthesis with a keep size of 2,000, slow-corner Liberty), and differ only in ``LANES`` on ``fde``, which the
flow passes as a top-level parameter (``make synth LANES=7 FLOW_VARIANT=lanes7``). Counts come from
``1_synth.odb``. ABC's buffers are counted apart, because the floorplan step removes them.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - cells
     - ABC buffers
     - cells without buffers
     - flip-flops
     - cell area (um2)
     - without buffers (um2)
   * - synth-14
     - 14
     - 38,760
     - 2,602
     - 36,158
     - 7,864
     - 683,240
     - 660,828
   * - synth-7
     - 7
     - 36,592
     - 2,443
     - 34,149
     - 7,698
     - 648,336
     - 626,910

Yosys reports the same totals with the seven macros (``Chip area for top module '\fde': 1412686.440600`` at 14
lanes and ``1377796.284600`` at 7).

Choice
------

The rule picks the legal value whose count comes nearest 31,000. Both counts lie above it, and 7 lanes comes
nearer (34,149 against 36,158 without buffers, 36,592 against 38,760 with them). A move to 7 lanes halves the
frame rate and doubles the cycles a stage in the locked limits, so it must go back through design review first.
Until then the flow builds the RTL default of 14 lanes, so that the netlist matches the RTL that the bench and
the limits judge. Halving the lanes saves only 2,000 cells, because the scoring array is a small part of the
design at this point.

Flip-flops against the scan plan
--------------------------------

The netlist has 7,864 flip-flops (88 of them on ``pclk``), while eight chains of at most 600 hold 4,800. The
flow stitches seven ``clk`` chains of about 1,100 flops and one ``pclk`` chain, and the floorplan check fails
each chain over 600. This needs either fewer registers in the RTL or a change of the chain plan, which is an
architecture decision.

Not checked
-----------

No equivalence or simulation was run on these netlists. The earlier first synthesis on the uncommitted working
tree gave 39,277 and 36,732 cells and led to the same choice.
