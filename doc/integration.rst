Violet-FDE integration notes
============================

``fde`` is a flat hard macro on IHP SG13G2 of 2,120.64 x 1,413.72 um. It contains the face detection engine with its seven SRAM
macros, runs its core on ``clk`` at 118 MHz and its register port on ``pclk`` at 50 MHz, and takes its supply on TopMetal1. You
place it as one block beside the frame DMA, with the pixel stream on its west edge and the box stream on its east edge. The plan
(doc/plan.rst) gives the function and floorplan, and the interface specification (doc/interface.rst) gives every port, register
and handshake.

Views
-----

``make views`` writes the views from the final database of the flow into ``build/views/``. It does not run the flow, so build the
layout first (``make gds``). ``VIEWS_ODB`` names another routed database, and the GDS is then taken from the file of the same name
that ends in ``.gds``. A missing database, a GDS older than its database or a failed check stops the target.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``fde.gds``
     - the flow's GDS, copied
   * - abstract
     - ``fde.lef``
     - size, pins and obstructions; every layer that the block uses is blocked over the whole block apart from its pins
   * - timing models
     - ``fde_slow_1p08V_125C.lib``, ``fde_typ_1p20V_25C.lib``, ``fde_fast_1p32V_m40C.lib``
     - functional mode at each corner, with ``VDD`` and ``VSS`` as supply pins
   * - netlists
     - ``fde.v``, ``fde_power.v``
     - without supplies and fill cells, for simulation and timing; with ``VDD`` and ``VSS`` on every cell, fill included, for
       LVS and power-aware checks
   * - parasitics
     - ``fde_slow_1p08V_125C.spef``, ``fde_typ_1p20V_25C.spef``, ``fde_fast_1p32V_m40C.spef``
     - extracted with the kit's reference rules, with the capacitance raised by 12% at the slow corner and lowered by 12% at
       the fast one, as sign-off does
   * - constraints
     - ``fde_func.sdc``, ``fde_shift.sdc``
     - the block's constraints of each mode as read at the slow corner, for flat timing of ``fde.v``

The figures in this guide come from the views of run signoff-3, the signed-off layout, as ``make views`` wrote and checked
them.

``make views-layout`` writes the abstract and the netlists alone, and ``make views-timing`` the timing models, parasitics and
constraints. With ``VIEWS_PARASITICS=placement`` the timing models can be written from a database that is not routed yet
(``4_cts.odb``, for example). Their parasitics are then estimated and no SPEF is written, so use them only for early planning.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, with the corner's parasitics extracted, the
clocks propagated and ``test_mode`` and ``scan_en`` held low. With several corners in one session the fast model would get the
slow clock-to-output. The constraints are read from a copy without ``set_driving_cell`` and ``set_load``, because a driving cell
on the clock port would be counted into every arc and the port loads would be counted twice in the output tables. The models
contain neither the block's 5% derate nor its clock uncertainty, so your top-level constraints must apply both to ``fde`` as to
any other cell.

Time the block with propagated clocks. The clock pins carry the block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and with an ideal clock OpenSTA takes that delay out of every clock-to-output arc. ``scan_en`` and
``test_mode`` are held by case analysis, so they have no arcs. The zero bits of a box record (``box_tdata[59:57]``, ``[47:41]``
and ``[31:24]``) are driven by tie cells and have no arc either.

``make views`` checks each model. OpenSTA and Yosys must read it without a message, and it must have every signal pin of the
abstract with the same direction. The clock-to-output of ``box_tdata[0]`` at 20 fF must agree, within 1% or 5 ps, whichever is
larger, with the same path timed on ``fde.v`` with the corner's SPEF, and it must be shorter at the fast corner than at the slow
one.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` to ``box_tdata[0]``, late (ns)
     - ``clk`` to ``box_tdata[0]``, early (ns)
   * - slow_1p08V_125C
     - 3.470
     - 3.467
   * - typ_1p20V_25C
     - 2.206
     - 2.201
   * - fast_1p32V_m40C
     - 1.516
     - 1.513

Ports and edges
---------------

Signal pins are 0.2 by 0.72 um. They lie on Metal3 on the west and east edges and on Metal2 on the south edge, and the north edge
has none. Every input is constrained as driven by ``sg13g2_buf_4`` and every output as loaded with 20 fF. Budgets count from the
mean clock arrival at the block's registers (see Clocks), and every minimum is 0 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - budget in and out
   * - pixel stream
     - ``pix_tdata[15:0]``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``, ``pix_tready``
     - west
     - ``clk``
     - 3.4 ns
   * - box stream
     - ``box_tdata[63:0]``, ``box_tvalid``, ``box_tready``
     - east
     - ``clk``
     - 4.2 ns
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``irq``
     - south
     - ``pclk``
     - 9 ns
   * - core clock and reset
     - ``clk``, ``rst_n``
     - west
     - ``clk``
     - reset asynchronous, 8 ns bound
   * - register clock and reset
     - ``pclk``, ``prst_n``
     - south
     - ``pclk``
     - reset asynchronous, 8 ns bound
   * - scan
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]`` west; ``scan_out[15:0]`` east
     - west, east
     - ``clk``; ``pclk`` for chain 15
     - 8 ns in ``shift``, 3.4 ns in ``func``

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other, and every crossing between them is synchronized inside the block. The frame
DMA and the ISP close their clock trees to the same mean insertion delay as ``fde``, so that the pixel and box budgets hold
without retiming. The target for all three blocks is a mean ``clk`` insertion delay of 2.2 ns at the slow corner, within 0.25 ns.
The table gives the mean arrival at the registers of ``fde`` in run signoff-3, counted from the clock pin with ``sg13g2_buf_4``
driving it, as the constraints assume. Counted from the pin itself, the slow-corner mean is 2.120 ns. A chain of four
``sg13g2_buf_16`` beside the pin brings the mean to the target and delays every register and SRAM alike.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean (ns)
     - ``pclk`` mean (ns)
   * - slow_1p08V_125C
     - 2.193
     - 0.413
   * - typ_1p20V_25C
     - 1.424
     - 0.266
   * - fast_1p32V_m40C
     - 0.995
     - 0.180

The slow mean lies 7 ps under the target and 0.24 ns inside either edge of its window. ``make views`` prints these figures
again for the database that it reads.

The pixel and box budgets hold exactly only when the register of the DMA or the ISP that faces ``fde`` is clocked at the
block's own mean. A neighbour that meets the same window and the skew limit of 0.6 ns may clock it anywhere from 1.65 to
2.7 ns at the slow corner (the window's 1.95 to 2.45 ns widened by half the skew limit, capped at the insertion limit), and
from 0.749 to 1.225 ns at the fast corner, scaled by this block's own ratio of the two means (0.454). ``make port-timing``
times the ports against a neighbour at both ends of that range, with the budgets and the uncertainty of the specification.
On run signoff-3 the worst slacks are +0.448 ns (pixel setup), +0.173 ns (box setup, at ``box_tready``), +0.165 ns (pixel
hold, at ``pix_tready``) and +0.066 ns (box hold, at ``box_tdata``), each with the neighbour at its late end
(runs/port-timing-2.rst). The flow times these ports with that spread on top of the budgets, so a later layout keeps it.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal1 alone: vertical straps 3.2 um wide, one net every 75.6 um in turn with the other, and
the two vertical sides of the block's ring, 5 um wide. Connect them from horizontal TopMetal2 straps through TopVia2. The block
draws nothing on TopMetal2, so the whole area above it is yours. Where your TopMetal2 lines are wider than 5 um and run side by
side for more than 50 um, keep them 5 um apart (the kit's TM2.bR). The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside
the block. The static IR drop inside the block is budgeted at 3% per rail, and your grid's drop adds to it.

Scan
----

Every flip-flop is a scan flip-flop. There are sixteen chains from ``scan_in[n]`` to ``scan_out[n]``, each of at most 600
flip-flops. Chains 0 to 14 run on ``clk`` and chain 15 on ``pclk``, no chain mixes the clocks, and no chain ends on a
synchronizer's first stage. To shift, hold ``test_mode`` high, which takes each domain's reset straight from its port, raise
``scan_en`` and run both clocks at 20 ns or slower. ``scan_en`` and ``test_mode`` change only while both clocks are stopped. In
functional use, tie ``test_mode`` and ``scan_en`` low.

The flow stitches the chains after global placement. The table gives their lengths in run signoff-3, as the floorplan check
traced them, and the scan shift simulation shifted a pattern through each of them on the final netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - length of each chain
   * - 0 to 14
     - ``clk``
     - 7,751
     - 516 or 517
   * - 15
     - ``pclk``
     - 88
     - 88

Sign-off
--------

Run signoff-3 gave SIGNOFF PASS and passed every own check (runs/signoff-3.rst), and the views above come from its layout. The
README gives the state against each target.
