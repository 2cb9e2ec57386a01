Placement with the mode constraints
===================================

place-3 is the reference placement of this stage: ``make place`` at 14 lanes on the RTL of commit ``ef5c081``,
with the constraints of commit ``557e8c8``. Synthesis gave 660,828 um2 of cells (without ABC's buffers) and
7,864 flip-flops, scan adds 114,148 um2, and the macros take 729,515 um2. The derived die is 2,114.88 x
1,409.94 um (core 2,074.56 x 1,364.58 um), at a starting utilization of 0.531. After placement the cells and
macros fill 0.563 of the core. The layout is ``doc/placed.png``.

Placed timing
-------------

Slow corner (1.08 V, 125 C), ideal clocks, 5% derates early and late, 0.25 ns setup and 0.05 ns hold
uncertainty, parasitics estimated from placement. The target is a worst slack of at least -0.42 ns.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - ``scan_en`` (3.4 ns budget, flow mode) to a scan enable pin in the scaler
     - 0.615
   * - feature A read (``A_DOUT[63]`` at 6.77 ns) to ``u_feature/captured_a[63]``
     - 0.870
   * - column store read-ahead control (``u_columns.ahead_row``)
     - 0.910
   * - cascade accumulator to the weight SRAM address (the single-cycle loop)
     - 2.057
   * - register counters behind the ``pclk`` crossings (8 ns bound)
     - 2.412

TNS is 0. The SRAM read paths are the functional limit, as planned: the macro's clock-to-output leaves about
1.1 ns, and the capture registers sit at the pin edge behind one buffer. The loop to the weight address has the
2 ns to spare that the budget expected. No RTL path needs to go back to the RTL owners at this stage.

Hold and the SRAM inputs
------------------------

With ideal clocks the worst hold slack is -0.530 ns, and 268 SRAM input pins miss hold by 48.9 ns in all (the
report prints ``fde placed: 268 SRAM inputs short of hold by 48.9 ns in all``). That is fewer pins than the 500 of
the budget, at 0.18 ns each on average before the tree. The first clock tree script marks the nets from the
weight address select to ``A_ADDR`` as untouchable, so that hold repair delays the register-fed inputs of the
select and never the loop.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes 33 of 40 checks: outline, margin, utilization, the three macro rows and
their orientations, the 120 um channel, channels of at least 40 um, halos, pin edges, layers and full scan
replacement. It fails the seven ``clk`` chains of 1,107 flip-flops each against the limit of 600, which stays a
listed miss until the register count or the chain plan changes.

Not run
-------

No clock tree, routing or parasitic extraction. Hold figures are pre-tree estimates.
