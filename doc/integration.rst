Violet-FDE integration notes
============================

``fde`` is the face detection engine of the camera SoC, delivered as one flat hard macro on IHP SG13G2. It holds the engine's
logic and its seven SRAM macros, runs its core on ``clk`` at 118 MHz and its register port on ``pclk`` at 50 MHz, and takes its
supply on TopMetal1. You place it beside the frame DMA with the pixel stream on its west edge, the box stream on its east edge and
the register port on its south edge. The plan (doc/plan.rst) gives the function and the floorplan, and the interface
specification (doc/interface.rst) gives every port, register and handshake.

Release 2.1 (run release-2.1, runs/release-2.1.rst) replaces release 2.0 with the same outline, pins, pin order, supply pins and
abstract, and with 2.0's function at every port apart from a frame started right after a frame whose last level has no windows,
which 2.0 gave wrong records for (doc/release.rst). Its cells, clock tree and scan chains are new, so the chain table and the
spare cells below, and the figures of the sections Clocks, Port timing, Resets and Power, are 2.1's, and so are the committed
views. The pin and supply tables are the same for every release, as ``make integration-tables`` writes them from 2.1's layout,
and the figures of the other sections come from run release-1.0 (runs/release-1.0.rst), as each names. doc/release.rst gives
the figures of the earlier releases.

Hand-off files
--------------

The text views below are committed in ``views/``. ``make views`` writes them again from the final database of the flow into
``build/views/``, together with the layout, the netlists and the parasitics, which are build products and not committed. The
target does not run the flow, so build the layout first (``make final``). ``make views-commit`` copies the text views into
``views/``, and sign-off's ``rebuilt`` check holds the committed copies to those just built. Each view says in its first line
which run it comes from.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``views/fde.lef``
     - abstract: size, pins and obstructions
   * - ``views/fde_slow_1p08V_125C.lib``, ``views/fde_typ_1p20V_25C.lib``, ``views/fde_fast_1p32V_m40C.lib``
     - timing models of the functional mode at each corner, with ``VDD`` and ``VSS`` as supply pins
   * - ``views/fde_slow_1p08V_125C_early.lib``, ``views/fde_typ_1p20V_25C_early.lib``, ``views/fde_fast_1p32V_m40C_early.lib``
     - early copies of the functional models (libraries ``fde_<corner>_early``, cell ``fde``), new in 2.1: read each with
       ``read_liberty -min`` beside its functional model (``-max``). See the note below the table.
   * - ``views/fde_shift_slow_1p08V_125C.lib``, ``views/fde_shift_typ_1p20V_25C.lib``, ``views/fde_shift_fast_1p32V_m40C.lib``
     - timing models of the scan shift mode at each corner (libraries ``fde_shift_<corner>``, cell ``fde``), from release 1.1
   * - ``views/fde_func.sdc``, ``views/fde_shift.sdc``
     - the block's constraints of each mode as written for flat timing of ``fde.v``, self-contained
   * - ``build/views/fde.v``
     - netlist without supplies and fill cells, for simulation and timing
   * - ``build/views/fde_power.v``
     - netlist with ``VDD`` and ``VSS`` on every cell, fill included, for LVS and power-aware checks
   * - ``build/views/fde.gds``
     - the layout, copied from the flow
   * - ``build/views/fde_slow_1p08V_125C.spef``, ``build/views/fde_typ_1p20V_25C.spef``, ``build/views/fde_fast_1p32V_m40C.spef``
     - parasitics extracted with the kit's reference rules, with the capacitance raised by 12% at the slow corner and lowered
       by 12% at the fast one, as sign-off does
   * - ``rtl/fde.f``
     - the RTL source list for simulation (see RTL)

A timing model gives each output one arc per clock, and OpenSTA's ``write_timing_model`` takes its delays from the latest path.
Since 2.1 two paths of different length reach every box port (the offer register and the synchronized core reset meet at the
gate in front of it, see Resets), so the arc of ``box_tdata`` and ``box_tvalid`` is later than their earliest change: on
run release-2.1 ``box_tdata[0]`` changes from 3.538 ns to 3.814 ns after the ``clk`` edge at the slow corner at 20 fF, and the
early model's table points lie up to 0.562 ns below the functional model's (``make views``, run release-2.1). The early model is the same model with each output arc's delays taken from the
earliest path at every load of its table (``flow/views_early.tcl``); setup and hold checks, transitions and clock arcs are
those of the functional model. A top level that reads the functional model alone times hold at the box port that much
optimistically. ``make views`` takes each early delay as the functional model's less the spread between the latest and the
earliest path, timed at the same load in the session that wrote the model, and the model check times ``box_tdata[0]`` early on
the early model against the netlist (3.537 ns in the model and 3.538 ns on the netlist at the slow corner in run release-2.1). The functional model's own arcs of the ``pclk``
outputs lie below the latest path on the netlist, by up to 0.16 ns for ``reg_rdata[0]`` at 20 fF at the slow corner (timed by
hand on layout-2.1-5; the cause was not found). The model check times ``box_tdata[0]`` alone and does not see it, so take
``reg_rdata`` and ``reg_ack`` from flat timing of ``fde.v`` (``make views-flat``) where their 9 ns budget is tight.

The constraints of each mode are written with all three corners loaded, so that the port budgets count from a register near the
mean clock arrival at every corner. Flat timing of ``fde.v`` with them and each corner's SPEF (``make views-flat``) gives the
slack of sign-off on every path inside the block, and within 5 ps on the port paths, where sign-off picks its reference register
at each corner apart. ``write_sdc`` drops comments, so the written reason of each exception stands in ``constraints/fde.sdc``.

``VIEWS_ODB`` names another routed database, and the GDS is then taken from the file of the same name that ends in ``.gds``. A
missing database, a GDS older than its database or a failed check stops the target. ``make views-layout`` writes the abstract and
the netlists alone, and ``make views-timing`` the timing models, parasitics and constraints. With ``VIEWS_PARASITICS=placement``
the timing models can be written from a database that is not routed yet (``4_cts.odb``, for example). Their parasitics are then
estimated and no SPEF is written, so use them only for early planning.

The abstract blocks Metal1 to TopMetal1 over the block apart from the pins, up to y = 1407.54 um. The strip of 6.18 um along the
north edge holds no shape of the block and is left open in the abstract.

RTL
---

``rtl/fde.f`` lists the sources in compile order, one a line: the kit's SRAM models by their path under ``$PDK_ROOT``, then the
wrappers, the units and the top ``fde``. It defines ``FUNCTIONAL``, which selects the SRAM models without timing checks. No include
folder is needed. The ``rtl/`` paths are relative to the repository root, so run your tool from there. The list is written as a
command file that Icarus (``-c``), Verilator (``-f``) and slang (``-f``) read, and each of them expands ``${PDK_ROOT}``.

The clock gates are kit cells (``sg13g2_slgcp_1``), so compile the kit's cell models with the list, as you do for any netlist of
the kit: ``sg13g2_udp.v`` and ``sg13g2_stdcell.v`` in ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/``. The RTL has no
``timescale`` directive and the cell models have 1ns/10ps, so give a simulator that needs a time scale for every module a default
(``--timescale 1ns/1ps`` in Verilator and slang). For example::

    iverilog -g2012 -s fde -c rtl/fde.f \
        -l $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
        -l $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

``make filelist`` elaborates the list with Icarus as above and with Yosys ``read_slang`` (top ``fde``, the clock gate taken as a
black box from the kit's typical Liberty). It fails on a missing file or module, and when the ``rtl/`` lines differ from the
sources in ``design.json``, which sign-off and the flow read. The target does not run Verilator. One elaboration of the list and
the cell models in Verilator 5.046 (``--lint-only --timescale 1ns/1ps -Wno-lint -Wno-style``), run outside make, gave warnings on
the cell models' specify blocks alone.

Outline and pins
----------------

The tables of this section and of Supply and Scan were written by ``make integration-tables`` (scripts/integration_tables.tcl)
into ``build/integration/tables.rst`` from the final database of run release-1.0. Coordinates are in um from the lower left corner
of the die.

====  =======  =======  =======  =======  ==========  ===========
box   x0 (um)  y0 (um)  x1 (um)  y1 (um)  width (um)  height (um)
====  =======  =======  =======  =======  ==========  ===========
die   0.00     0.00     2120.64  1413.72  2120.64     1413.72
core  20.16    22.68    2100.48  1391.04  2080.32     1368.36
====  =======  =======  =======  =======  ==========  ===========

Signal pins are 0.2 by 0.72 um, and the north edge has none. The pin placer spread the bits of each bus along its edge out of bit
order, so the table below gives the span of each port, and Pin positions at the end of this guide gives the centre of every pin.
The abstract holds the same shapes.

===================  =========  ====  =====  ======  ====================
port                 direction  bits  edge   layer   position (um)
===================  =========  ====  =====  ======  ====================
``box_tdata[63:0]``  output     64    east   Metal3  y 224.70 to 445.62
``box_tready``       input      1     east   Metal3  y 406.14
``box_tvalid``       output     1     east   Metal3  y 404.46
``clk``              input      1     west   Metal3  y 716.10
``irq``              output     1     south  Metal2  x 327.84
``pclk``             input      1     south  Metal2  x 213.60
``pix_tdata[15:0]``  input      16    west   Metal3  y 1112.58 to 1179.78
``pix_tlast``        input      1     west   Metal3  y 891.66
``pix_tready``       output     1     west   Metal3  y 792.54
``pix_tuser``        input      1     west   Metal3  y 882.42
``pix_tvalid``       input      1     west   Metal3  y 791.70
``prst_n``           input      1     south  Metal2  x 222.24
``reg_ack``          output     1     south  Metal2  x 249.12
``reg_addr[9:0]``    input      10    south  Metal2  x 317.28 to 400.80
``reg_rdata[31:0]``  output     32    south  Metal2  x 244.32 to 393.12
``reg_req``          input      1     south  Metal2  x 238.56
``reg_wdata[31:0]``  input      32    south  Metal2  x 199.20 to 387.36
``reg_we``           input      1     south  Metal2  x 342.24
``rst_n``            input      1     west   Metal3  y 374.22
``scan_en``          input      1     west   Metal3  y 680.82
``scan_in[15:0]``    input      16    west   Metal3  y 267.54 to 686.70
``scan_out[15:0]``   output     16    east   Metal3  y 269.22 to 696.78
``test_mode``        input      1     west   Metal3  y 375.90
===================  =========  ====  =====  ======  ====================

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal1 alone. They are the vertical straps of the block's grid, where the two nets alternate at
half the pitch of the table, and the two vertical sides of the block's ring, which are the wider shapes. Connect the pins from
horizontal TopMetal2 straps through TopVia2. The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside the block.

===  =========  =========  ======  ==========  =================  ================  ==========  ================
net  layer      direction  shapes  width (um)  first centre (um)  last centre (um)  pitch (um)  extent (um)
===  =========  =========  ======  ==========  =================  ================  ==========  ================
VDD  TopMetal1  vertical   27      3.20        71.56              2037.16           75.60       6.18 to 1407.54
VDD  TopMetal1  vertical   2       5.00        6.16               2114.48                       6.18 to 1407.54
VSS  TopMetal1  vertical   28      3.20        33.76              2074.96           75.60       6.18 to 1407.54
VSS  TopMetal1  vertical   2       5.00        13.16              2107.48                       13.18 to 1400.54
===  =========  =========  ======  ==========  =================  ================  ==========  ================

The block draws nothing on TopMetal2 or TopVia2. ``make integration-tables`` counts no such shape in the database's supply wires,
signal wires, pins and obstructions or in the cell and SRAM views that it places, ``make topmetal2`` finds none in the GDS, and
the abstract names neither layer. The whole area above the block is yours on TopMetal2. Where your TopMetal2 lines are wider than
5 um and run side by side for more than 50 um, keep them 5 um apart (the kit's TM2.bR).

Sign-off's static analysis of run release-1.0, with ideal supplies at the TopMetal1 pins, gives a drop of 0.072% on ``VDD``
(0.862 mV) and 0.063% on ``VSS`` (0.751 mV), against the specification's 3% per rail. The drop of your grid adds to the block's, so
the two together must stay within that limit.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other, and every crossing between them is synchronized inside the block. The frame
DMA and the ISP close their clock trees to the same mean insertion delay as ``fde``, so that the pixel and box budgets hold
without retiming. The target for all three blocks is a mean ``clk`` insertion delay of 2.2 ns at the slow corner, within 0.25 ns.
The specification limits the insertion delay to 2.7 ns at every flip-flop and SRAM clock pin, with skew within 0.6 ns, at every
corner and in both modes. In run release-2.1 ``make clock-tree`` found the latest pin at 2.473 ns (a staging register of the
column store) and a skew of 0.529 ns at the slow corner, and 1.169 ns and 0.325 ns at the fast corner.

The table gives the mean clock arrival at the registers of ``fde`` in run release-2.1 (``make views``, the same in ``func`` and
``shift``), counted from the clock pin with ``sg13g2_buf_4`` driving it, as the constraints assume. The flow's root chain adds
stages beside the ``clk`` pin only while the mean lies under the target and the latest pin allows, and on 2.1 it added none.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean (ns)
     - ``pclk`` mean (ns)
   * - slow_1p08V_125C
     - 2.181
     - 0.422
   * - typ_1p20V_25C
     - 1.394
     - 0.270
   * - fast_1p32V_m40C
     - 0.952
     - 0.181

``make views`` prints these figures again for the database that it reads (``build/views/work/clock_*.txt``).

Port timing
~~~~~~~~~~~

Every input is constrained as driven by ``sg13g2_buf_4`` and every output as loaded with 20 fF. Budgets count from the mean clock
arrival at the block's registers, and every minimum is 0 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget in and out
   * - pixel stream
     - ``pix_tdata[15:0]``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``, ``pix_tready``
     - ``clk``
     - 3.4 ns
   * - box stream
     - ``box_tdata[63:0]``, ``box_tvalid``, ``box_tready``
     - ``clk``
     - 4.2 ns
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``irq``
     - ``pclk``
     - 9 ns
   * - resets
     - ``rst_n``, ``prst_n``
     - asynchronous
     - at most 8 ns inside the block
   * - scan
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``, ``pclk`` for chain 15
     - 8 ns in ``shift``, 3.4 ns in ``func``

The budgets hold exactly only when the register of the DMA or the ISP that faces ``fde`` is clocked at the block's own mean. The
neighbours close their trees to the same target and the same skew limit of 0.6 ns. The skew limit bounds the latest pin against
the earliest, so one register of a neighbour may lie the whole 0.6 ns from its tree's mean. At the slow corner a neighbour may
therefore clock the register facing ``fde`` anywhere from 1.35 ns (the lowest mean of 1.95 ns less 0.6 ns) to 2.7 ns, where the
insertion limit caps the late end. The fast corner's window takes the neighbours' trees to scale from slow to fast anywhere in the
range of this block's trees in this kit, from 0.437 (release 2.0) to 0.454 (release 1.1) of the mean arrival. Its early end is
1.35 x 0.437 = 0.590 ns and its late end 2.7 x 0.454 = 1.226 ns, rounded out to 1.23 ns.

Both windows are the neighbours' own figures and do not follow the tree of ``fde``. ``make port-timing`` times the pixel and box
ports against a neighbour at both ends of each window, setup at the slow corner and hold at the fast one, with the budgets and the
uncertainty of the specification. The flow adds to the budgets of these ports the distance between the block's own mean and the
end of the window that binds each direction, for setup at the slow corner and for hold at the fast one (constraints/fde.sdc,
"Neighbour spread"), so a later layout keeps that margin.

In run release-2.1 the check passes all 12 items against these
windows, and so it does on the layouts of release 2.0 (layout-2.1-head) and release 1.1 (runs/port-timing-3.rst). Each column
was timed against the same windows, on the sign-off parasitics of its own layout.

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1 (ns)
     - layout of release 2.0 (ns)
     - layout of release 1.1 (ns)
   * - pixel setup, slow corner
     - +1.036 (``pix_tvalid``)
     - +1.106 (``pix_tvalid``)
     - +0.414 (``pix_tvalid``)
   * - box setup, slow corner
     - +0.105 (``box_tready``)
     - +0.199 (``box_tready``)
     - +0.173 (``box_tready``)
   * - pixel hold, fast corner
     - +0.161 (``pix_tlast``)
     - +0.109 (``pix_tdata[14]``)
     - +0.137 (``pix_tdata[9]``)
   * - box hold, fast corner
     - +0.030 (``box_tdata[33]``)
     - +0.025 (``box_tready``)
     - +0.045 (``box_tready``)

Resets
------

Each domain has an active-low reset, ``rst_n`` for ``clk`` and ``prst_n`` for ``pclk``. Each passes a synchronizer of two
flip-flops on its own clock (``u_reset_core``, ``u_reset_periph``) for assertion and release alike, so every register of a domain
is cleared on the second clock edge after the port falls and leaves reset on the second edge after it rises. Because the assertion
is synchronized too, a reset acts only while its clock runs.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - during the reset
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (33.9 ns) with ``clk`` running
     - ``pix_tready`` and ``box_tvalid`` low from the second edge until two edges after release, a record on offer withdrawn,
       every ``clk`` register at its reset value
   * - ``prst_n``
     - ``pclk``
     - 4 ``pclk`` cycles (80 ns) with ``pclk`` running
     - ``reg_ack`` and ``irq`` low from the second edge, an access in progress abandoned unless it was acknowledged on the first

After power-up, do the following:

1. Hold ``test_mode`` and ``scan_en`` low, run both clocks and hold both resets low.
2. Keep each reset low for at least its minimum length, counted with its clock running.
3. Release the two resets in either order. The register port takes an access from the first ``pclk`` cycle after ``prst_n``
   rises and acknowledges it once the ``clk`` side is out of reset.
4. Write the frame size, shift, thresholds and weights, then start a frame through ``CTRL``. The weights are held in SRAM, which
   neither reset clears, so they are unknown after power-up until you write them.

Either reset may also be asserted alone later. ``rst_n`` alone aborts a running frame and clears the configuration, status and
counters, and a register access in progress completes once, after the reset or, when the core had already answered it, before
it. ``prst_n`` alone leaves the frame running and abandons a register access in progress that was not acknowledged on the first
``pclk`` edge. The plan (doc/plan.rst, Clocks and resets) and doc/interface.rst give the outcome of every case.
``make xcheck`` asserts both resets with every register, memory and input unknown, releases ``prst_n`` after 10 ``pclk`` cycles
and ``rst_n`` 7 ``clk`` cycles later, and finds no output unknown afterwards.

Sign-off times only the release of each reset, as recovery and removal checks. The assertion reaches a register through the reset
tree and the register's clear-to-output arc, which the timer leaves off unless told. ``make reset-assertion`` turns these arcs on
and times every path from the clock pin of ``u_reset_core.stage2`` or ``u_reset_periph.stage2`` through a clear pin, in ``func`` on
sign-off's parasitics, setup at the slow corner and hold at the fast one. It judges the outputs against their budgets, the pixel and
box outputs against a neighbour anywhere in the windows of Port timing. It judges the SRAM controls (``A_MEN``, ``A_WEN``,
``A_REN``) against the macro's own setup and hold, the SRAM address, data and mask pins against the macro's own hold, and the D
inputs and clock-gate enables of the other domain's registers. What reaches the rest is reported but not judged:

- SRAM address, data and mask pins, setup: the macro samples them at the edge that launches the clears, and an access under way
  at that edge (a weight write that the core had already answered, say) must take the values from before it, which the hold
  check covers. At the next edge every select is low while the core reset holds, and ``make xcheck`` shows every select low from
  the third edge of the core reset with every register without reset unknown, so no access is taken there.
- A register that the same reset clears: it is still held clear at the next edge.
- A register of the same clock without a reset, and a clock-gate enable in front of one: such a register holds an undefined
  value after every reset, which the design loads again before it reads it, and the enable only decides whether it loads.

``tests/reset_assertion/sram_hold.sh``, which ``make signoff`` runs after the check, judges the check's tables again with a hold
miss of -0.010 ns planted at the worst SRAM address, data or mask pin, and fails unless the check fails there.

The stream ports do not wait for the tree. ``box_tvalid`` and ``box_tdata`` are the offer register, and ``pix_tready`` the scaler's
ready register, ANDed with the synchronizer's second stage itself (from release 2.1). They fall through an ordinary timed path
after the second ``clk`` edge, and their registers clear through their D inputs on the third. The flow sizes each synchronizer's
second stage up after the clock tree (flow/cts.tcl), since it drives the reset tree's root and these gates.

On the layout of release 2.0 the check fails on the box outputs alone. In run release-2.1 every judged end passes.

.. list-table::
   :header-rows: 1

   * - judged endpoints
     - release 2.1, setup slow / hold fast (ns)
     - layout of release 2.0, setup slow / hold fast (ns)
   * - box stream outputs
     - on no clear path
     - -1.928 (``box_tdata[7]``) / +0.767
   * - ``pix_tready``
     - on no clear path
     - +0.384 / +0.790
   * - register port outputs and ``irq``
     - +7.977 / +0.465
     - +7.900 / +0.459
   * - SRAM controls
     - +0.079 (``A_MEN`` of a weight SRAM) / +1.022
     - +1.507 (``A_MEN`` of a weight SRAM) / +0.867
   * - SRAM address, data and mask (hold only; 30 pins reached by a clear)
     - not judged / +0.973 (``A_ADDR[3]`` of a weight SRAM)
     - not judged / +0.682 (``A_ADDR[4]`` of a weight SRAM)
   * - D inputs of the other domain's registers
     - +3.654 / none, the crossings have no hold relation
     - +4.506 / none

In run release-2.1 the core reset's tree takes 1.881 to 4.646 ns from the stage's clock pin to a clear pin at the slow corner and
0.596 to 1.588 ns at the fast corner, so the SRAM controls' margin is thin (+0.079 ns). On the layout of release 2.0 it took 0.670 to 3.466 ns and 0.250 to 1.225 ns.

Scan
----

Every flip-flop but the 26 spare ones is a scan flip-flop on a chain. There are sixteen chains from ``scan_in[n]`` to ``scan_out[n]``, each of at most 600
flip-flops. Chains 0 to 14 run on ``clk`` and chain 15 on ``pclk``, no chain mixes the clocks, and no chain ends on a
synchronizer's first stage. To shift, hold ``test_mode`` high, which takes each domain's reset straight from its port, hold
``rst_n`` and ``prst_n`` high, raise ``scan_en`` and run both clocks at 20 ns or slower. ``scan_en`` and ``test_mode`` change only
while both clocks are stopped. In functional use, tie ``test_mode`` and ``scan_en`` low.

The flow stitches the chains after global placement. The table gives each chain of run release-2.1 as ``make integration-tables``
traced it in the layout, and ``make scan-shift`` shifted a pattern through each of them on the final netlist. No chain inverts.
Instance names are those of ``fde.v``, where they stand as escaped identifiers.

=====  ===============  ================  =====  ==========  =======  ==============================================  ====================================
chain  scan in          scan out          clock  flip-flops  inverts  first flip-flop                                 last flip-flop
=====  ===============  ================  =====  ==========  =======  ==============================================  ====================================
0      ``scan_in[0]``   ``scan_out[0]``   clk    517         no       ``u_cascade.threshold[5]$_DFF_PN0_``            ``u_nms/score_word[48]$_DFF_P_``
1      ``scan_in[1]``   ``scan_out[1]``   clk    517         no       ``u_columns.ahead[1075]$_DFF_P_``               ``u_columns.store[332]$_DFF_P_``
2      ``scan_in[2]``   ``scan_out[2]``   clk    517         no       ``u_regs/row_ends[13]$_DFF_PN0_``               ``u_columns.ahead[445]$_DFF_P_``
3      ``scan_in[3]``   ``scan_out[3]``   clk    517         no       ``u_regs/row_ends[26]$_DFF_PN0_``               ``u_columns.store[442]$_DFF_P_``
4      ``scan_in[4]``   ``scan_out[4]``   clk    517         no       ``u_regs/row_ends[5]$_DFF_PN0_``                ``u_columns.store[764]$_DFF_P_``
5      ``scan_in[5]``   ``scan_out[5]``   clk    517         no       ``u_regs/row_ends[2]$_DFF_PN0_``                ``u_columns.ahead[315]$_DFF_P_``
6      ``scan_in[6]``   ``scan_out[6]``   clk    517         no       ``u_columns.ahead[1023]$_DFF_P_``               ``u_columns.ahead[285]$_DFF_P_``
7      ``scan_in[7]``   ``scan_out[7]``   clk    517         no       ``u_scaler/port_line[4]$_DFFE_PN0P_``           ``u_columns.store[614]$_DFF_P_``
8      ``scan_in[8]``   ``scan_out[8]``   clk    517         no       ``u_scaler/step[10]$_DFFE_PP_``                 ``u_columns.store[726]$_DFF_P_``
9      ``scan_in[9]``   ``scan_out[9]``   clk    517         no       ``u_scaler/row_position_next[2]$_DFF_P_``       ``u_columns.store[28]$_DFF_P_``
10     ``scan_in[10]``  ``scan_out[10]``  clk    517         no       ``u_scaler/column_position_next[10]$_DFF_P_``   ``u_feature/captured_b[58]$_DFF_P_``
11     ``scan_in[11]``  ``scan_out[11]``  clk    517         no       ``u_scaler/stage0_fx[6]$_DFF_P_``               ``u_feature/captured_a[62]$_DFF_P_``
12     ``scan_in[12]``  ``scan_out[12]``  clk    517         no       ``u_scaler/stage1_top_product[15]$_DFF_P_``     ``u_feature/captured_a[60]$_DFF_P_``
13     ``scan_in[13]``  ``scan_out[13]``  clk    517         no       ``u_scaler/stage1_bottom_product[14]$_DFF_P_``  ``u_feature/captured_a[56]$_DFF_P_``
14     ``scan_in[14]``  ``scan_out[14]``  clk    517         no       ``u_scaler/input_entry1[3]$_DFF_P_``            ``u_feature/captured_a[53]$_DFF_P_``
15     ``scan_in[15]``  ``scan_out[15]``  pclk   88          no       ``u_regs/held_wdata[5]$_DFFE_PP_``              ``u_regs/held_wdata[26]$_DFFE_PP_``
=====  ===============  ================  =====  ==========  =======  ==============================================  ====================================

Spare cells
-----------

Release 2.1 carries 26 groups of spare cells for metal-only changes, 390 cells or 1.12% of its logic cells (2.0: 27 groups).
The flow gives each unit about 1% of its logic cells in groups, rounded, and 2.1's top unit rounds to one group fewer. Each group holds two
``sg13g2_inv_2``, one ``sg13g2_buf_4``, two each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_a21oi_1`` and
``sg13g2_o21ai_1``, one each of ``sg13g2_mux2_2``, ``sg13g2_xor2_1`` and ``sg13g2_nand3_1``, one ``sg13g2_sdfrbpq_1`` and a
``sg13g2_tielo`` whose net ``spare_<unit>_<n>_low`` ties every input of the group. Outputs are left open. The gates and the tie
cell are ``dont_touch``. The flip-flop's clock pin is on the ``clk`` tree and its reset on the tie net, so it holds zero, joins no
scan chain and costs about 5 uW of clock power. Cell names are ``spare_<unit>_<n>_<index>``, with the tie cell as
``spare_<unit>_<n>_tie``. To use a gate, move its inputs off the tie net. To use the flip-flop, move its reset, data and scan
inputs too, since the floorplan check holds an unused spare to its tie net.

The table gives each group's unit and the centre of its cells in the final database of run release-2.1, as ``make spare-table``
wrote it.

.. Generated by scripts/spare_table.tcl (make spare-table) from the final database. Do not edit.

.. list-table:: Spare cell groups
   :header-rows: 1

   * - group
     - unit
     - x (um)
     - y (um)
     - cells
     - flip-flops
   * - spare_top_0
     - top
     - 438
     - 499
     - 15
     - 1
   * - spare_top_1
     - top
     - 559
     - 376
     - 15
     - 1
   * - spare_top_2
     - top
     - 656
     - 384
     - 15
     - 1
   * - spare_top_3
     - top
     - 746
     - 418
     - 15
     - 1
   * - spare_top_4
     - top
     - 859
     - 455
     - 15
     - 1
   * - spare_top_5
     - top
     - 966
     - 559
     - 15
     - 1
   * - spare_top_6
     - top
     - 1278
     - 542
     - 15
     - 1
   * - spare_top_7
     - top
     - 1752
     - 533
     - 15
     - 1
   * - spare_u_box_0
     - u_box
     - 1588
     - 365
     - 15
     - 1
   * - spare_u_cascade_0
     - u_cascade
     - 910
     - 590
     - 15
     - 1
   * - spare_u_columns_0
     - u_columns
     - 857
     - 595
     - 15
     - 1
   * - spare_u_columns_1
     - u_columns
     - 1595
     - 576
     - 15
     - 1
   * - spare_u_feature_0
     - u_feature
     - 1508
     - 937
     - 15
     - 1
   * - spare_u_gradient_0
     - u_gradient
     - 503
     - 1026
     - 15
     - 1
   * - spare_u_gradient_1
     - u_gradient
     - 717
     - 1017
     - 15
     - 1
   * - spare_u_gradient_2
     - u_gradient
     - 913
     - 1013
     - 15
     - 1
   * - spare_u_gradient_3
     - u_gradient
     - 1166
     - 1028
     - 15
     - 1
   * - spare_u_mac_0
     - u_mac
     - 644
     - 412
     - 15
     - 1
   * - spare_u_nms_0
     - u_nms
     - 1224
     - 249
     - 15
     - 1
   * - spare_u_nms_1
     - u_nms
     - 1652
     - 265
     - 15
     - 1
   * - spare_u_regs_0
     - u_regs
     - 285
     - 355
     - 15
     - 1
   * - spare_u_scaler_0
     - u_scaler
     - 84
     - 966
     - 15
     - 1
   * - spare_u_scaler_1
     - u_scaler
     - 165
     - 898
     - 15
     - 1
   * - spare_u_scaler_2
     - u_scaler
     - 247
     - 902
     - 15
     - 1
   * - spare_u_scaler_3
     - u_scaler
     - 334
     - 1013
     - 15
     - 1
   * - spare_u_weights_0
     - u_weights
     - 593
     - 395
     - 15
     - 1

Timing models
-------------

Time the block with propagated clocks. The clock pins carry the block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and with an ideal clock OpenSTA takes that delay out of every clock-to-output arc. The models contain
neither the block's 5% derate nor its clock uncertainty, so your top-level constraints must apply both to ``fde`` as to any other
cell. ``scan_en`` and ``test_mode`` are held low by case analysis, so they have no arcs. The zero bits of a box record
(``box_tdata[59:57]``, ``[47:41]`` and ``[31:24]``) are driven by tie cells and have no arc either.

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, with the corner's parasitics extracted and the
clocks propagated. With several corners in one session the fast model would get the slow clock-to-output. The constraints are
read from a copy without ``set_driving_cell`` and ``set_load``, because a driving cell on the clock port would be counted into
every arc and the port loads would be counted twice in the output tables.

``make views`` checks each model. OpenSTA and Yosys must read it without a message, and it must have every signal pin of the
abstract with the same direction. The clock-to-output of ``box_tdata[0]`` at 20 fF must agree, within 1% or 5 ps, whichever is
larger, with the same path timed on ``fde.v`` with the corner's SPEF, and it must be shorter at the fast corner than at the slow
one. The figures of the models of run release-1.0:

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

Limits of the models
~~~~~~~~~~~~~~~~~~~~

- The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view, as the flow and sign-off do. The fast model
  and every fast-corner figure that rests on an SRAM's timing or pin loads are estimates.
- Each model is written in a session of its own corner, because with several corners loaded the fast model would get the slow
  clock-to-output. The functional models hold only while ``test_mode`` and ``scan_en`` are 0, and the shift models (from
  release 1.1) only while ``test_mode`` is 1. In the functional models ``scan_in[n]`` still carries the setup and hold checks
  of its chain's first flip-flop, because the kit's Liberty does not make them conditional on the scan enable (1.43 ns of hold
  at the slow corner), and ``scan_out[n]`` a clock-to-output arc. Tie ``scan_in`` low in functional use, so that those checks
  see no transition.
- In the shift models ``scan_en``, ``rst_n`` and ``prst_n`` carry setup arcs against the clock pins and no hold arc, because
  the constraints give them no hold relation. Change them only while both clocks are stopped. ``make views`` times every
  chain's ``scan_in`` and ``scan_out``, ``scan_en``, the resets and the clock insertion of each shift model against ``fde.v``
  with the corner's SPEF in shift, and each figure agrees within 1% or 5 ps, except that ``scan_out[15]``, whose net crosses
  the block, comes out up to 6 ps early at the fast corner.
- The power figure below comes from activity without cell delays, so it leaves glitch power out, and it is given at the typical
  corner alone.

Power
-----

Sign-off's power check of run release-2.1 ran the workload of the top-level testbench (``+test=workload``, 356.3 us on the 64x48
test level at 118 MHz). It computed the power on the final layout with its typical parasitics, in ``func``, with every pin
annotated from that run.

.. list-table::
   :header-rows: 1

   * - power at typ_1p20V_25C (run release-2.1)
     - mW
   * - total
     - 36.07
   * - clock network
     - 12.98
   * - sequential cells
     - 8.19
   * - SRAM macros
     - 10.93
   * - combinational cells
     - 3.97
   * - leakage (included above)
     - 0.015

The workload took 12.9 uJ in all (release 2.0: 13.3 uJ, release 1.1: 20.9 uJ).

Sign-off
--------

Run release-2.1 built release 2.1 from an empty build folder and signed it off with every own check, the release run included
(runs/release-2.1.rst). Its layout is layout-2.1-10 of the working folder, with two finish-stage buffers' names swapped, and
the tables of this document were written from the run's own final database. The committed views agree with the run's within
0.05 ps. doc/release.rst gives the state against each target.

Pin positions
-------------

Centres (x, y) of every signal pin in run release-1.0, as ``make integration-tables`` wrote them.

=================  =========  =====  ======  ===============
pin                direction  edge   layer   centre (um)
=================  =========  =====  ======  ===============
``box_tdata[0]``   output     east   Metal3  2120.28, 352.38
``box_tdata[1]``   output     east   Metal3  2120.28, 393.54
``box_tdata[2]``   output     east   Metal3  2120.28, 338.10
``box_tdata[3]``   output     east   Metal3  2120.28, 385.98
``box_tdata[4]``   output     east   Metal3  2120.28, 333.90
``box_tdata[5]``   output     east   Metal3  2120.28, 399.42
``box_tdata[6]``   output     east   Metal3  2120.28, 401.94
``box_tdata[7]``   output     east   Metal3  2120.28, 403.62
``box_tdata[8]``   output     east   Metal3  2120.28, 280.14
``box_tdata[9]``   output     east   Metal3  2120.28, 340.62
``box_tdata[10]``  output     east   Metal3  2120.28, 392.70
``box_tdata[11]``  output     east   Metal3  2120.28, 266.70
``box_tdata[12]``  output     east   Metal3  2120.28, 342.30
``box_tdata[13]``  output     east   Metal3  2120.28, 445.62
``box_tdata[14]``  output     east   Metal3  2120.28, 332.22
``box_tdata[15]``  output     east   Metal3  2120.28, 307.02
``box_tdata[16]``  output     east   Metal3  2120.28, 291.90
``box_tdata[17]``  output     east   Metal3  2120.28, 343.14
``box_tdata[18]``  output     east   Metal3  2120.28, 280.98
``box_tdata[19]``  output     east   Metal3  2120.28, 400.26
``box_tdata[20]``  output     east   Metal3  2120.28, 394.38
``box_tdata[21]``  output     east   Metal3  2120.28, 433.86
``box_tdata[22]``  output     east   Metal3  2120.28, 299.46
``box_tdata[23]``  output     east   Metal3  2120.28, 298.62
``box_tdata[24]``  output     east   Metal3  2120.28, 238.98
``box_tdata[25]``  output     east   Metal3  2120.28, 228.90
``box_tdata[26]``  output     east   Metal3  2120.28, 236.46
``box_tdata[27]``  output     east   Metal3  2120.28, 233.94
``box_tdata[28]``  output     east   Metal3  2120.28, 228.06
``box_tdata[29]``  output     east   Metal3  2120.28, 233.10
``box_tdata[30]``  output     east   Metal3  2120.28, 225.54
``box_tdata[31]``  output     east   Metal3  2120.28, 230.58
``box_tdata[32]``  output     east   Metal3  2120.28, 442.26
``box_tdata[33]``  output     east   Metal3  2120.28, 440.58
``box_tdata[34]``  output     east   Metal3  2120.28, 396.06
``box_tdata[35]``  output     east   Metal3  2120.28, 268.38
``box_tdata[36]``  output     east   Metal3  2120.28, 443.10
``box_tdata[37]``  output     east   Metal3  2120.28, 438.06
``box_tdata[38]``  output     east   Metal3  2120.28, 348.18
``box_tdata[39]``  output     east   Metal3  2120.28, 339.78
``box_tdata[40]``  output     east   Metal3  2120.28, 338.94
``box_tdata[41]``  output     east   Metal3  2120.28, 238.14
``box_tdata[42]``  output     east   Metal3  2120.28, 237.30
``box_tdata[43]``  output     east   Metal3  2120.28, 226.38
``box_tdata[44]``  output     east   Metal3  2120.28, 234.78
``box_tdata[45]``  output     east   Metal3  2120.28, 224.70
``box_tdata[46]``  output     east   Metal3  2120.28, 232.26
``box_tdata[47]``  output     east   Metal3  2120.28, 229.74
``box_tdata[48]``  output     east   Metal3  2120.28, 360.78
``box_tdata[49]``  output     east   Metal3  2120.28, 372.54
``box_tdata[50]``  output     east   Metal3  2120.28, 395.22
``box_tdata[51]``  output     east   Metal3  2120.28, 396.90
``box_tdata[52]``  output     east   Metal3  2120.28, 397.74
``box_tdata[53]``  output     east   Metal3  2120.28, 411.18
``box_tdata[54]``  output     east   Metal3  2120.28, 398.58
``box_tdata[55]``  output     east   Metal3  2120.28, 289.38
``box_tdata[56]``  output     east   Metal3  2120.28, 402.78
``box_tdata[57]``  output     east   Metal3  2120.28, 235.62
``box_tdata[58]``  output     east   Metal3  2120.28, 227.22
``box_tdata[59]``  output     east   Metal3  2120.28, 231.42
``box_tdata[60]``  output     east   Metal3  2120.28, 401.10
``box_tdata[61]``  output     east   Metal3  2120.28, 365.82
``box_tdata[62]``  output     east   Metal3  2120.28, 436.38
``box_tdata[63]``  output     east   Metal3  2120.28, 443.94
``box_tready``     input      east   Metal3  2120.28, 406.14
``box_tvalid``     output     east   Metal3  2120.28, 404.46
``clk``            input      west   Metal3  0.36, 716.10
``irq``            output     south  Metal2  327.84, 0.36
``pclk``           input      south  Metal2  213.60, 0.36
``pix_tdata[0]``   input      west   Metal3  0.36, 1131.90
``pix_tdata[1]``   input      west   Metal3  0.36, 1122.66
``pix_tdata[2]``   input      west   Metal3  0.36, 1149.54
``pix_tdata[3]``   input      west   Metal3  0.36, 1160.46
``pix_tdata[4]``   input      west   Metal3  0.36, 1172.22
``pix_tdata[5]``   input      west   Metal3  0.36, 1173.90
``pix_tdata[6]``   input      west   Metal3  0.36, 1179.78
``pix_tdata[7]``   input      west   Metal3  0.36, 1171.38
``pix_tdata[8]``   input      west   Metal3  0.36, 1142.82
``pix_tdata[9]``   input      west   Metal3  0.36, 1112.58
``pix_tdata[10]``  input      west   Metal3  0.36, 1159.62
``pix_tdata[11]``  input      west   Metal3  0.36, 1169.70
``pix_tdata[12]``  input      west   Metal3  0.36, 1178.10
``pix_tdata[13]``  input      west   Metal3  0.36, 1177.26
``pix_tdata[14]``  input      west   Metal3  0.36, 1170.54
``pix_tdata[15]``  input      west   Metal3  0.36, 1173.06
``pix_tlast``      input      west   Metal3  0.36, 891.66
``pix_tready``     output     west   Metal3  0.36, 792.54
``pix_tuser``      input      west   Metal3  0.36, 882.42
``pix_tvalid``     input      west   Metal3  0.36, 791.70
``prst_n``         input      south  Metal2  222.24, 0.36
``reg_ack``        output     south  Metal2  249.12, 0.36
``reg_addr[0]``    input      south  Metal2  397.92, 0.36
``reg_addr[1]``    input      south  Metal2  399.84, 0.36
``reg_addr[2]``    input      south  Metal2  317.28, 0.36
``reg_addr[3]``    input      south  Metal2  395.04, 0.36
``reg_addr[4]``    input      south  Metal2  335.52, 0.36
``reg_addr[5]``    input      south  Metal2  394.08, 0.36
``reg_addr[6]``    input      south  Metal2  396.00, 0.36
``reg_addr[7]``    input      south  Metal2  396.96, 0.36
``reg_addr[8]``    input      south  Metal2  398.88, 0.36
``reg_addr[9]``    input      south  Metal2  400.80, 0.36
``reg_rdata[0]``   output     south  Metal2  344.16, 0.36
``reg_rdata[1]``   output     south  Metal2  392.16, 0.36
``reg_rdata[2]``   output     south  Metal2  389.28, 0.36
``reg_rdata[3]``   output     south  Metal2  333.60, 0.36
``reg_rdata[4]``   output     south  Metal2  388.32, 0.36
``reg_rdata[5]``   output     south  Metal2  244.32, 0.36
``reg_rdata[6]``   output     south  Metal2  386.40, 0.36
``reg_rdata[7]``   output     south  Metal2  265.44, 0.36
``reg_rdata[8]``   output     south  Metal2  385.44, 0.36
``reg_rdata[9]``   output     south  Metal2  351.84, 0.36
``reg_rdata[10]``  output     south  Metal2  320.16, 0.36
``reg_rdata[11]``  output     south  Metal2  368.16, 0.36
``reg_rdata[12]``  output     south  Metal2  315.36, 0.36
``reg_rdata[13]``  output     south  Metal2  316.32, 0.36
``reg_rdata[14]``  output     south  Metal2  355.68, 0.36
``reg_rdata[15]``  output     south  Metal2  331.68, 0.36
``reg_rdata[16]``  output     south  Metal2  369.12, 0.36
``reg_rdata[17]``  output     south  Metal2  371.04, 0.36
``reg_rdata[18]``  output     south  Metal2  372.96, 0.36
``reg_rdata[19]``  output     south  Metal2  393.12, 0.36
``reg_rdata[20]``  output     south  Metal2  391.20, 0.36
``reg_rdata[21]``  output     south  Metal2  348.00, 0.36
``reg_rdata[22]``  output     south  Metal2  339.36, 0.36
``reg_rdata[23]``  output     south  Metal2  390.24, 0.36
``reg_rdata[24]``  output     south  Metal2  332.64, 0.36
``reg_rdata[25]``  output     south  Metal2  338.40, 0.36
``reg_rdata[26]``  output     south  Metal2  303.84, 0.36
``reg_rdata[27]``  output     south  Metal2  304.80, 0.36
``reg_rdata[28]``  output     south  Metal2  311.52, 0.36
``reg_rdata[29]``  output     south  Metal2  354.72, 0.36
``reg_rdata[30]``  output     south  Metal2  318.24, 0.36
``reg_rdata[31]``  output     south  Metal2  292.32, 0.36
``reg_req``        input      south  Metal2  238.56, 0.36
``reg_wdata[0]``   input      south  Metal2  199.20, 0.36
``reg_wdata[1]``   input      south  Metal2  216.48, 0.36
``reg_wdata[2]``   input      south  Metal2  201.12, 0.36
``reg_wdata[3]``   input      south  Metal2  211.68, 0.36
``reg_wdata[4]``   input      south  Metal2  200.16, 0.36
``reg_wdata[5]``   input      south  Metal2  210.72, 0.36
``reg_wdata[6]``   input      south  Metal2  227.04, 0.36
``reg_wdata[7]``   input      south  Metal2  232.80, 0.36
``reg_wdata[8]``   input      south  Metal2  212.64, 0.36
``reg_wdata[9]``   input      south  Metal2  305.76, 0.36
``reg_wdata[10]``  input      south  Metal2  248.16, 0.36
``reg_wdata[11]``  input      south  Metal2  302.88, 0.36
``reg_wdata[12]``  input      south  Metal2  261.60, 0.36
``reg_wdata[13]``  input      south  Metal2  247.20, 0.36
``reg_wdata[14]``  input      south  Metal2  326.88, 0.36
``reg_wdata[15]``  input      south  Metal2  295.20, 0.36
``reg_wdata[16]``  input      south  Metal2  353.76, 0.36
``reg_wdata[17]``  input      south  Metal2  384.48, 0.36
``reg_wdata[18]``  input      south  Metal2  383.52, 0.36
``reg_wdata[19]``  input      south  Metal2  382.56, 0.36
``reg_wdata[20]``  input      south  Metal2  381.60, 0.36
``reg_wdata[21]``  input      south  Metal2  380.64, 0.36
``reg_wdata[22]``  input      south  Metal2  387.36, 0.36
``reg_wdata[23]``  input      south  Metal2  379.68, 0.36
``reg_wdata[24]``  input      south  Metal2  378.72, 0.36
``reg_wdata[25]``  input      south  Metal2  377.76, 0.36
``reg_wdata[26]``  input      south  Metal2  376.80, 0.36
``reg_wdata[27]``  input      south  Metal2  375.84, 0.36
``reg_wdata[28]``  input      south  Metal2  374.88, 0.36
``reg_wdata[29]``  input      south  Metal2  373.92, 0.36
``reg_wdata[30]``  input      south  Metal2  372.00, 0.36
``reg_wdata[31]``  input      south  Metal2  300.96, 0.36
``reg_we``         input      south  Metal2  342.24, 0.36
``rst_n``          input      west   Metal3  0.36, 374.22
``scan_en``        input      west   Metal3  0.36, 680.82
``scan_in[0]``     input      west   Metal3  0.36, 267.54
``scan_in[1]``     input      west   Metal3  0.36, 286.86
``scan_in[2]``     input      west   Metal3  0.36, 375.06
``scan_in[3]``     input      west   Metal3  0.36, 410.34
``scan_in[4]``     input      west   Metal3  0.36, 475.86
``scan_in[5]``     input      west   Metal3  0.36, 508.62
``scan_in[6]``     input      west   Metal3  0.36, 553.98
``scan_in[7]``     input      west   Metal3  0.36, 664.02
``scan_in[8]``     input      west   Metal3  0.36, 684.18
``scan_in[9]``     input      west   Metal3  0.36, 686.70
``scan_in[10]``    input      west   Metal3  0.36, 681.66
``scan_in[11]``    input      west   Metal3  0.36, 682.50
``scan_in[12]``    input      west   Metal3  0.36, 685.86
``scan_in[13]``    input      west   Metal3  0.36, 685.02
``scan_in[14]``    input      west   Metal3  0.36, 683.34
``scan_in[15]``    input      west   Metal3  0.36, 543.06
``scan_out[0]``    output     east   Metal3  2120.28, 269.22
``scan_out[1]``    output     east   Metal3  2120.28, 297.78
``scan_out[2]``    output     east   Metal3  2120.28, 373.38
``scan_out[3]``    output     east   Metal3  2120.28, 410.34
``scan_out[4]``    output     east   Metal3  2120.28, 433.02
``scan_out[5]``    output     east   Metal3  2120.28, 542.22
``scan_out[6]``    output     east   Metal3  2120.28, 602.70
``scan_out[7]``    output     east   Metal3  2120.28, 636.30
``scan_out[8]``    output     east   Metal3  2120.28, 673.26
``scan_out[9]``    output     east   Metal3  2120.28, 693.42
``scan_out[10]``   output     east   Metal3  2120.28, 692.58
``scan_out[11]``   output     east   Metal3  2120.28, 696.78
``scan_out[12]``   output     east   Metal3  2120.28, 695.94
``scan_out[13]``   output     east   Metal3  2120.28, 695.10
``scan_out[14]``   output     east   Metal3  2120.28, 694.26
``scan_out[15]``   output     east   Metal3  2120.28, 359.94
``test_mode``      input      west   Metal3  0.36, 375.90
=================  =========  =====  ======  ===============
